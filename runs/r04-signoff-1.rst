.. ----------------------------------------------------------------
.. r04-signoff-1.rst : first whole sign-off run
.. ----------------------------------------------------------------

R05 First Sign-off Run
======================

The first whole sign-off run read the layout of R04 in both modes at SS
and FF. It took 47 minutes on four cores. Timing passed: setup slack
+14.8 ps at SS, hold slack +6.8 ps at FF, every clock item, the
constraints, exceptions and corners. Bench, coverage, mutants, LVS,
placement, routing, grid and macros passed too. Six checks failed, for
four causes.

The workload failed on the final netlist, so power and IR drop could not
run, and gate simulation, equivalence and the RTL comparison failed on
the same 780 registers::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL
    ring poll of b005 never read 0000000c (last ack 1 data 0000800c)
    fail drivers: 20 nets with drivers that can fight ...: scan_out[0], ...

The scan stitch had moved each scan_out port onto its chain's last flop
but left the RTL's tie and buffers on a net that kept the port's name.
The sign-off netlist read that as a second driver of the port, so the
last flop of every chain (evaluation_count[15] among them) was forced.
The stitch now removes the dead driver back along its buffer chain.

The reset crossing failed because the ring reset's first synchronizer
stage fed 674 flops through the early reset of the port flops::

    fail reset/core_rst_n: ring_rst_n to u_ring_reset.stage[0]: stage 1 of 2
    (u_ring_reset.stage[0]) must feed one flip-flop of its own clock and nothing else

The port flops now take the last stage and the logic one flop more, so
only the last stage fans out. The other crossings were listed under
their schemes in the configuration.

The electrical check found 53 input ports that meet logic with no buffer
(the ring's in-place answer and the resets), and DRC found 13 markers of
V7.M7.EN.1 at the top of the core, where an M7 strap trimmed at the edge of
the last M8 strap did not enclose the last cut. Every port is now
buffered, and the M7 to M8 vias hold two rows fewer than the strap.

A partial run on the layout with the first three fixes passed
structure, equivalence, crossings and power, and left one scan output
unbuffered, which the last fix covers.
