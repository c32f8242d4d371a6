# ------------------------------------------------------------------
# bunburia_ftl.toml : sign-off configuration of the block
# ------------------------------------------------------------------

include  = ["signoff/bunburia_ftl.limits.toml", "signoff/bunburia_ftl.common.toml"]
patience = 3
design   = "design.json"

[vars]
synth_dir = "build/synth"
pnr_dir   = "build/pnr"

[files]
synth = "$synth_dir/bunburia_ftl.v"
def   = "$pnr_dir/6_final.def"
gds   = "$pnr_dir/6_final.gds"

# ------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------

# make frozen-start rebuilds the release 1.0 layout from its own commit;
# releases 1.1 and 1.2 kept its pins and outline.
[frozen]
start  = "build/release-1.0/pnr/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "every release keeps the outline and the pins of release 1.0, so that the block takes the same place at the top"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The workload run holds no memory test; the test's own window is judged
# by bunburia_ftl_mbist.toml.
[power]
workload = "test=workload"
