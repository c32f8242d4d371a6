.. ----------------------------------------------------------------
.. r08-eco.rst : the ECO stage after detailed routing
.. ----------------------------------------------------------------

ECO Stage
=========

The flow's ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed
database, extracts it, and judges it against the flow's own margins,
5 ps of setup at SS and 8 ps of hold at FF, which cover the difference
between the flow's extraction and sign-off's. A clean database is handed
on unchanged. Otherwise the stage repairs slew, capacitance and fanout,
then setup, then hold at the ends that miss the margin, legalizes the new
cells, removes the wires of every net whose pins changed, routes those
nets again and reports the figures before and after in
``eco_report.txt``.

Real case on the two-lane layout
--------------------------------

The first routed database at LANES = 2 (R11, commit b1bbbb8) met setup by
13.0 ps but left hold at FF at +5.1 ps, inside the 8 ps margin, on four
write-data pins of the reference macro ``g_reference[1]`` bank 0. The
repair on global routes aims at 8 ps with the global routes' parasitics,
and on the extracted wires these four ends came out 3 ps short. The ECO
stage's report on that database::

    figure                 before      after
    setup/SS/slack           13.0       13.0
    hold/FF/slack             5.1        8.1
    hold/FF/count               0          0
    hold/FF/margin              4          0
    max_slew                    0          0
    max_capacitance             0          0
    max_fanout                  0          0

The repair inserted four hold buffers and changed eight nets, which the
router then routed with no violation. The stage took 12 s on four
threads.

The first version of the stage ran the plain hold repair with the same
margin. On the same database it inserted 1,499 hold buffers (0.6 percent
of the area) for the four ends, because the repair also padded ends that
already met the margin. The stage now pads only the ends that miss it.

Second case
-----------

To see setup repair act as well, a routed database was made on purpose
from the eight-lane layout of R06: the global-route repair was left out
and 171 SLVT cells on the worst setup paths were swapped to LVT before
detailed routing. The stage took it from -61.3 ps of setup at SS
(99 failing ends, -2,098 ps TNS) and -9.7 ps of hold at FF (3 ends) to
+2.6 ps and +8.8 ps, with no router violation, in 22 s. That database is
not a product of the flow, and the case is kept only as a test of the
repair path. It also shows that setup ended 2.4 ps short of the 5 ps
margin after rerouting; the stage does not loop.

Not tested
----------

The detailed router never stopped with a pin without an access point
(DRT-1231) in these runs, so the stage's recovery from it, which removes
every signal wire and routes again from the guides, ran only once by
hand and not from the stage. Slew, capacitance and fanout repair had
nothing to act on in either case.
