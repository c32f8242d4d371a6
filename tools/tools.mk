# ----------------------------------------------------------------
# tools.mk : command lines of the team's tools
# ----------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis: OUT_DIR RTL_LIST THREADS
SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl

# layout: one Tcl script a stage
LAYOUT     = laypnr -exit

# simulation and equivalence
SIMULATE   = poppy sim
EQUIVALENT = eqcheck --config
