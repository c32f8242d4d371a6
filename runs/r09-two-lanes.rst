.. ----------------------------------------------------------------
.. r09-two-lanes.rst : sign-off of the two-lane layout
.. ----------------------------------------------------------------

R11 and R12 Two-Lane Sign-off
=============================

After the RTL was frozen at LANES = 2 (commit b1bbbb8, run R10), the
outline was fixed from its netlist at 2,567 sites by 772 rows, a core of
138.62 x 208.44 um. The floorplan keeps the data-flow layout of the plan
at the narrower width. The macro rows end 110.6 um from the core's west
edge and leave a 28 um gap for the ring node and the south pins. The
east pins were split by cell, cell 0's fe_c0 and eq_c0 words on the upper
half of the east edge and cell 1's on the lower half, after the placed
design of the derived two-lane outline showed the two loop engines
crossing the centre line (cell 0's angle unit in the lower half). With
the split each cell's rotator, accumulators and angle unit stand in its
own half, and the placed slack rose from +23.7 to +32.6 ps. The lane of
each cell sits between its history macros and the centre line. Global routing
had no overflow, and the flow went to detailed routing with setup met at
global route (+12.6 ps).

Runs
----

The runs are listed in the table below. Slack is in ps, setup at SS and
hold at FF, as the sign-off command reports it.

====  ========  =====================================  =====  ====  =====  ========  ===  ======
Run   Commit    Stage                                  Setup  TNS   Hold   Overflow  DRC  Placed
====  ========  =====================================  =====  ====  =====  ========  ===  ======
R11   b1bbbb8   whole sign-off, routed database        +15.0  0     +4.3   0         0    87,402
R12   86f5da5   whole sign-off with --record, ECO run  +15.0  0     +5.4   0         0    87,406
====  ========  =====================================  =====  ====  =====  ========  ===  ======

R11 passed every check but the record, which still held the figures of
the eight-lane design (for example 410 symbol cycles and 95,028
synthesized cells against 1,637 and 77,657), so its verdict was SIGNOFF
FAIL. Its worst hold path at FF, +4.3 ps, ran from the ring's reference
FIFO into the write data of a reference macro, and the flow's own
figure on the same ends was +5.1 ps, inside the flow's 8 ps margin.

The ECO stage (record r08-eco.rst) then added four hold buffers on those
ends. R12 ran on the layout with the ECO stage, wrote runs/signoff.csv
with ``--record``, and gave SIGNOFF PASS with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. Its
worst hold path moved to the pilot input (pilot_tuser into its input
register, +5.4 ps), and the reference macros' write data now has at least
+9.7 ps in the flow's figures.

Closure by class, R12
---------------------

The result of each class is given below, as the sign-off command
reported it::

    slack        setup +15.0 ps SS func, +6,942 ps SS shift; hold +5.4 ps FF
    clocks       port skew 14.4 ps (limit 33.9) core_clk, 2.9 ps ring_clk; clock slew 35.5 ps (limit 60)
    electrical   13 of 13 passed
    crossings    8 of 8 passed
    drc, lvs     0 violations on 66 of 330 windows; LVS traced clean
    grid, ir     7 of 7; 0.79 % VDD, 0.72 % VSS (estimate)
    equiv, rtl   passed; 1,004 of 41,999 compare points by 20,000 random cycles
    coverage     99.3 % lines, 99.0 % branches; mutants 96.7 %, control 100 %
    goals        3274 lane cycles (limit 3287), 40 cycles latency (limit 40)

Two notes stand as written. The netlist-against-RTL check of the sign-off
command settled 1,004 compare points of the lanes' multipliers by random
simulation rather than proof; the project's equivalence check of the
final netlist is a full proof (``make equiv``). Power (94.0 mW) and IR
drop rest on the SRAM powers of the specification and a typical-only
SRAM model, and the command counts the kit model's internal power of
each macro and the specification's power together (70.0 mW for the
twelve macros).
