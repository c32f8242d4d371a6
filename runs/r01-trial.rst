.. ----------------------------------------------------------------
.. r01-trial.rst : first placement of the full-size netlist
.. ----------------------------------------------------------------

R01 First Placement
===================

The first synthesis of the complete RTL at LANES = 8 gave 95,280 cells and
15,511 registers, with 13,132 um2 of standard cells and 7,022 um2 of
macros. The floorplan sized the 2:3 core at 62 percent of that area, and
placement ran with scan flops swapped in and the chains stitched, but with
no timing repair.

The cells divide over the units as in the table below (synthesized cells,
flops and SLVT cells).

==================  ======  =====  =====
Instance            Cells   Flops  SLVT
==================  ======  =====  =====
u_front_input       10,724  2,307     67
u_front_correlator  30,110  4,979  2,320
u_loop_engine       48,795  6,576  1,018
ring                 3,669  1,049      1
control              1,982    600     59
==================  ======  =====  =====

Setup at SS missed by 58 ps (TNS -7.7 ns), hold by 14.6 ps before any
tree. The worst paths ran from the phase generator's FIFO into the
rotator's first multiply stage, and from the joint estimator into the
correlator lanes, at 17 to 25 levels.

The size is above the planned 80,000 cells. LANES stays at 8 because the
specification's throughput limit (a 410-cycle symbol) needs eight lanes,
and every smaller setting divides the throughput. The loop engine was
reduced next (one shared gain multiplier per cell, the sampling-offset sum
kept as two half sums), from 53,339 to about 43,500 cells.
