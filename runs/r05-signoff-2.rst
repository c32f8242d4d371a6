.. ----------------------------------------------------------------
.. r05-signoff-2.rst : fixes of the first sign-off run, and the pass
.. ----------------------------------------------------------------

R06 to R08 Sign-off Pass
========================

The fixes of R05 went into the flow and the RTL together. The scan stitch
removes the dead tie and buffers of each scan output, the reset
synchronizers fan out only from their last stage, every port is buffered,
the M7 to M8 via arrays hold two rows fewer than the strap, and the
crossings are listed with their schemes. The repair now keeps 5 ps of
setup and 8 ps of hold margin. Before R06 the RTL was frozen and the
outline fixed at 147.15 x 221.40 um.

R06 is the flow on the frozen RTL, in about five minutes on eight
threads. R07 is the whole sign-off run on that layout, which failed only
`record` (no committed figures yet). R08 is the same run with --record on
the layout that the frozen outline rebuilds, byte for byte the same DEF.
Its report ends::

    PASS  slack        36 of 36 items passed, 444 s
    PASS  crossings    8 of 8 items passed, 282 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  gatesim      22 of 22 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1680 s
    figures: bench_symbol_cycles=410 bench_loop_latency_cycles=38 synth_cells=95028
    die_area_um2=33380 core_area_um2=32579 cell_area_um2=15170 power_mw=109.52
    setup_slack_ns=0.018228 hold_slack_ns=0.006835
    SIGNOFF PASS bunburia_ftl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of R05 and R08 compare as in the table below.

==========================  ============  ============
Figure                      R05           R08
==========================  ============  ============
Setup slack at SS           +14.8 ps      +18.2 ps
Hold slack at FF            +6.8 ps       +6.8 ps
DRC markers                 13            0
Ports without a buffer      53            0
Workload on final netlist   fails         passes
Unlisted crossings          3,287         0
IR drop                     not run       0.89 %
Placed cells                102,435       104,473
==========================  ============  ============

The run took 28 minutes on six cores. The DRC deck ran on 69 of the
die's 345 windows, the sign-off command's sample. Power and IR drop take
the SRAMs' power from the specification (2.0 and 1.2 mW per macro) and
their timing from a typical-only model, so those figures are estimates.
The project's own checks passed on the same layout: the scan shift
through all 20 chains (729 or 730 flops in core_clk, 837 in ring_clk),
the four-state reset run, the layout check (68.6 percent utilization,
7.0 percent SLVT) and equivalence of the final netlist with the RTL.
