.. ----------------------------------------------------------------
.. r07-lane-counts.rst : size and pace at every lane count
.. ----------------------------------------------------------------

R10 Lane Counts
===============

LANES takes the value from 2 to 8 whose placed design comes nearest the
specification's size of about 80,000 placed cells, with every locked
limit met. R10 measured every count with ``scripts/lane_sizes.sh`` on the
RTL of commit b8254ce, which differs from the frozen RTL only in the
default of LANES. Each count was synthesized and placed with its scan
flops, chains and setup repair in an outline derived from its own netlist
(62 percent, 2:3), and its lane run (``scripts/run_lanes.sh``) gave the
symbol cycles and the loop latency.

Results
-------

Cells are those of the synthesized netlist and of the placed database
(taps, port buffers and repair included, fill and macros excluded). Cell
area is the synthesized standard-cell area in um2, and setup slack is the
placed slack at SS in ps. Latency is the larger of the two lane-run
cases, a sustained 273-RB symbol and a lone one-beat symbol after an idle
gap, whose figures follow the table.

=====  ======  =======  =========  ======  ============  =======  =====
Lanes  Synth   Placed   Cell area  Symbol  Symbol x L    Latency  Setup
=====  ======  =======  =========  ======  ============  =======  =====
2      77,669   86,558  10,838.4    1,637         3,274  40       +18.2
3      86,693   96,620  12,162.7    1,092         3,276  40       +18.1
4      85,055   94,531  12,048.1      819         3,276  39       +18.3
5      93,680  104,191  13,135.8      654         3,270  40       +25.5
6      99,066  110,053  13,875.5      546         3,276  40       +27.9
7     103,959  115,265  14,499.4      468         3,276  40       +19.9
8      95,040  104,192  13,106.6      410         3,280  38       +23.6
=====  ======  =======  =========  ======  ============  =======  =====

The sustained and lone latencies in cycles, limit 40 for both::

    lanes          2    3    4    5    6    7    8
    sustained     40   40   39   40   40   40   38
    lone beat     40   40   39   39   39   39   38

Before the pacing and bypass change of commit b8254ce the same lane runs
gave 51, 47, 45, 43, 43 and 42 cycles for a sustained symbol and 43 to 41
for a lone beat at 2 to 7 lanes, and the new latency check failed at
every count below eight (review case LC-1).

Decision
--------

Two lanes give the fewest cells, 86,558 placed, 8 percent above the
planned size, and meet every bench limit: 40 cycles of loop latency and
3,274 lane cycles per symbol against 3,287. Every other count lies
further from 80,000. The counts from three to seven carry an operand
buffer that grows with the lane count, and eight lanes carry six more
multiplier lanes, so no count comes closer. LANES was set to 2 and the
RTL frozen with it; the outline derived from its netlist is a core of
138.62 x 208.44 um (2,567 sites by 772 rows).

The design is not padded to reach 80,000 cells and no function was cut.
The remaining excess comes from the two rotators (about 7,100 cells
each) and angle units (about 5,200 each), which came out larger than the
plan's first estimate.
