# ----------------------------------------------------------------
# verify.mk : command lines of the verification checks
# ----------------------------------------------------------------

# equivalence reference: OUT FINDINGS RTL..
WRITE_REFERENCE = TMPDIR=/tmp gatesyn ref --top $(TOP) $(addprefix --lib ,$(VERIFY_LIBERTY)) \
	--remove-port scan_out --findings

# equivalence proof, run inside the job's own folder
PROVE         = eqcheck --config
EQUIV_JOB     = tools/equiv_job.yaml
EQUIV_BUDGET  = 1800

# four-state simulation of RTL and netlists
RUN_RTL_SIM   = poppy sim --seed 1 --threads $(VERIFY_THREADS)
RUN_GATE_SIM  = poppy sim --seed 1 --threads $(VERIFY_THREADS) -nospecify --timescale 1ns/1ps
