# ------------------------------------------------------------------
# bunburia_ftl8.toml : sign-off configuration of the eight-lane derivative
# ------------------------------------------------------------------

include  = ["signoff/bunburia_ftl8.limits.toml", "signoff/bunburia_ftl.common.toml"]
patience = 3
design   = "design_ftl8.json"

[vars]
synth_dir = "build/ftl8/synth"
pnr_dir   = "build/ftl8/pnr"

[files]
synth = "$synth_dir/bunburia_ftl8.v"
def   = "$pnr_dir/6_final.def"
gds   = "$pnr_dir/6_final.gds"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
