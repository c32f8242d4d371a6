# ------------------------------------------------------------------
# bunburia_ftl8_mbist.toml : derivative's power and IR drop during a memory test
# ------------------------------------------------------------------

# make ftl8-mbist-power runs it with --only power,ir; a release runs
# every check. The window starts and ends on figures that the bench
# prints around the first memory test of the run, so the power is that
# of the test alone, with the workload's own window left out.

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

# make ftl8-frozen-start rebuilds the layout of the derivative's RTL
# freeze from its own commit; its pins and outline are kept from
# release 1.5 on, and the floorplan reads the pins from the freeze's
# abstract. The start is the freeze's floorplan, because release 1.5 was
# the freeze's layout byte for byte, which the check refuses as its own
# start.
[frozen]
start  = "build/ftl8/freeze/pnr/floorplan.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.5 hands off the derivative with the outline and pins of its RTL freeze, which every later release keeps, so that it takes the same place at the top"

[power]
workload = "test=ring,mbist"
from_ns  = "mbist_window_start_ns"
to_ns    = "mbist_window_end_ns"
