# ------------------------------------------------------------------
# bunburia_ftl8_metal.toml : sign-off of the derivative's metal change
# ------------------------------------------------------------------

include  = ["signoff/bunburia_ftl8.limits.toml", "signoff/bunburia_ftl.common.toml"]
patience = 3
design   = "$metal_dir/src/design_ftl8.json"

[vars]
metal_dir = "build/ftl8/metal"
base_dir  = "build/ftl8/pnr"

[files]
synth = "$metal_dir/synth/bunburia_ftl8.v"
def   = "$metal_dir/6_final.def"
gds   = "$metal_dir/6_final.gds"

# ------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------

# The layers named here keep every wire and via of the base. The changed
# nets are routed on M2 to M4 alone, so M1 to M4 and the vias between
# them may change, and V0 and every mask from V4 up must not.
[frozen]
start  = "$base_dir/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal revision reconnects tie and spare cells on M1 to M4 and keeps every cell, every pin and every other mask"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The workload run holds no memory test; the test's own window is judged
# by bunburia_ftl8_mbist.toml.
[power]
workload = "test=workload"
