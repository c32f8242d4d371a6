# ------------------------------------------------------------------
# bunburia_ftl_mbist.toml : power and IR drop during a memory test
# ------------------------------------------------------------------

# make mbist-power runs it with --only power,ir; a release runs every
# check. The window starts and ends on figures that the bench prints
# around the first memory test of the run, so the power is that of the
# test alone, with the workload's own window left out.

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

# The layout is the block's own, held to the release 1.0 layout as in
# bunburia_ftl.toml.
[frozen]
start  = "build/release-1.0/pnr/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "every release keeps the outline and the pins of release 1.0, so that the block takes the same place at the top"

[power]
workload = "test=ring,mbist"
from_ns  = "mbist_window_start_ns"
to_ns    = "mbist_window_end_ns"
