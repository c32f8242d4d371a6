# ------------------------------------------------------------------
# bunburia_ftl_mbist.toml : power and IR drop during a memory test
# ------------------------------------------------------------------

# Run with --only power,ir. The window starts and ends on figures that
# the bench prints around the first memory test of the run, so the power
# is that of the test alone, with the workload's own window left out.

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

[power]
workload = "test=ring,mbist"
from_ns  = "mbist_window_start_ns"
to_ns    = "mbist_window_end_ns"
