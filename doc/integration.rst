===============================
Bunburia-FTL Integration Notes
===============================

1 Block
=======

Bunburia-FTL is the dual-cell Doppler and sampling-clock-offset tracking loop of the modem, delivered
as one flat hard macro, ``bunburia_ftl``, on ASAP7. It takes pilot elements from the shared FFT on
the west edge, drives the front end's frequency and timing words and the equalizer's status on the
east edge, and is configured over the register ring on the south edge. Its function and ports are
specified in Bunburia-FTL Interface, and its floorplan and clocking in Bunburia-FTL Plan.

Every figure of the block's sign-off run is kept in the table of section 2, and the die outline,
pins, reserved tracks and power straps read from its abstract are given in section 4. The other
sections refer to them.

2 Figures of This Release
=========================

The figures below come from run R62a, the whole sign-off run of the block with the release bars
in ``make signoff`` from a clean clone of release 1.7 (commit 6bdc8f6), with LANES = 2. Release 1.7 lays
the block out again on the floorplan of release 1.0 with the pins, pin order and outline of releases 1.0 to 1.5,
and reserved M7 tracks over the whole die. Timing holds at SS (0.63 V, 100 C) with 5 percent OCV,
and hold also at FF. The eight-lane derivative's figures are given in section 12.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - R62a
   * - Sign-off result
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - Core outline
     - 138.62 x 208.44 um, 1.08 um inside the die on every side
   * - Placed cells
     - 92,008 (80,246 synthesized, 1,280 spare cells), 71.5 percent utilization routed
   * - SLVT cells
     - 7.1 percent of placed cells
   * - Setup slack at SS, func
     - +15.4 ps
   * - Setup slack at SS, shift
     - +6,939 ps, scan_en included
   * - Hold slack at FF, func and shift
     - +7.7 ps
   * - Clock skew at the port registers, core_clk
     - 16.1 ps in func, 25.5 ps in shift (every scan flop is a port register there)
   * - Scan chain lengths
     - 705 or 706 flops in each of chains 0 to 18, 887 in chain 19
   * - Symbol of 273 RB, first to last accepted beat
     - 1,637 cycles (LANES = 2)
   * - Loop latency, last beat to fe_update
     - 40 cycles
   * - Power at the workload, SS
     - 51.58 mW (estimate), 51.83 mW in release 1.6
   * - Static IR drop, worst rail
     - 0.55 percent, 3.5 mV (estimate), 0.64 percent in release 1.6
   * - Power and IR drop during a memory test
     - 88.10 mW and 0.89 percent, 5.6 mV (R62b, section 9.4)
   * - Memory test time
     - 5,126 cycles, 3.476 us
   * - DRC
     - 0 violations in the 66 of the die's 330 windows that the sign-off command drew. The rest of
       the die was not checked by the kit's deck. 82,168 markers of 13 rules that stock blocks
       also break are not judged
   * - Antennas
     - Not checked: the sign-off command's antenna check does not apply, because the kit has no
       antenna rules
   * - LVS
     - Clean. The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
       and no device was extracted
   * - ID register
     - 0x42461700
   * - Spare cells
     - 80 clusters, 1,280 cells, 1.32 percent of the standard-cell area, every site within 17.8 um

The die outline and the positions of the pins, the reserved M7 tracks and the power straps are
read from the block's abstract and given in sections 4.1 to 4.3.

3 Hand-off Views
================

The views are written from the final routed database by ``make views``, which builds the layout
first if it is missing. They land in ``build/views/`` and are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - bunburia_ftl.gds
     - Layout of the block, with the standard cells merged from the kit and the SRAM macros as
       their abstracts
   * - bunburia_ftl.lef
     - Abstract (CLASS BLOCK) with the signal pins, the power pins, the obstructions of section 4.2
       and every reserved M7 track kept open
   * - bunburia_ftl_ss.lib, bunburia_ftl_ff.lib
     - Timing models of the func mode at SS and FF, with no power data
   * - bunburia_ftl.v
     - Final netlist, including the scan flops, clock trees and port buffers
   * - bunburia_ftl_ss.spef, bunburia_ftl_ff.spef
     - Parasitics of the final layout for flat timing with the netlist
   * - bunburia_ftl_func.sdc, bunburia_ftl_shift.sdc
     - Constraints of the func and shift modes, written with propagated clocks

The kit has one set of extraction rules, so both SPEF files hold the same parasitics. The timing
models are written without the port driver that the constraints assume, because the top adds its
own, and cover the func mode only. The SDC of each mode is written from the final layout after
reading ``constraints/func.sdc`` or ``constraints/shift.sdc`` onto it. The sources take their clock
reference from the sign-off command's SDC helpers, but the written files name the chosen clock pin,
so each reads with the netlist alone.

``make views`` then checks that every view is present and starts with its format's header, and
reads the views back in a new session. The LEF, both timing models and the netlist must have the
same signal pins. The LEF must obstruct M1 to M6 over the whole die apart from the pin notches of
section 4.2, keep every reserved M7 track clear and obstruct the rest of M7. Each SDC must read
without a warning in a session that has not loaded the sign-off helpers, and must create the clocks
of its source with the same periods. ``make views-fails`` shows that check refusing a timing model
with its bus pins removed, an abstract with its M3 obstruction removed, and the abstract of the
previous release (release 1.1's for the block, release 1.5's for the derivative), whose M7
obstruction closes the reserved tracks of the west die margin. The loop
report lists every single-cycle loop path with its logic depth, Vt and slack at both corners.
``make loop-report`` regenerates it from the same database as the document Loop Report, and writes
a text copy to ``build/views/``.

Each timing model is written in a session that loads its own corner alone, so the fast model holds
fast delays only. The abstract keeps the outline and every pin name, layer and shape of release
1.1's. Its M7 obstruction differs: release 1.1's single strip from x = 0 to
1.056 um over the west die margin is replaced by six strips that leave the margin's five reserved
tracks open, so that the tracks are open over the whole die. ``make abstract-compare`` compares the
current abstract, shape for shape, with the release 1.7 reference kept in ``release/1.7/``, and
``make abstract-compare-fails`` shows it refusing an abstract with pilot_tvalid moved by one track.
Only the implant obstructions differ between builds, since they follow the placed cells.

``make model-budgets`` times every port budget of section 6 on the timing models themselves. The
block stands as one instance of its SS or FF model, in a session of each corner, under the
functional constraints, and each neighbour is clocked at the block's mean register clock arrival,
which the view session writes beside the model (``bunburia_ftl_ss_clocks.txt``). On the views of
release 1.7 all 581 budgeted ports meet setup at SS, the worst by +67.2 ps (fe_c0_freq[5]), and
the 579 with a hold budget meet hold at FF, the worst by +20.4 ps (ring_in_data[28]). The resets
are free of hold by the constraints. ``make model-budgets-fails`` shows the check refusing pilot
inputs that arrive 230 ps later than their budget. The same check with an allowance for the chip
tree's tracking between corners is described in section 6.1.

4 Outline and Pins
==================

4.1 Pins
--------

The core is a rectangle, 2 wide to 3 high, and its size is given in section 2. Each interface has
one edge, and its pins are 24 nm wide on the preferred layer of that edge.

.. include:: generated/pins_bunburia_ftl.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The west pins lie between the two macro rows, where the input band is placed, and the south pins
lie east of the southern macro row.

4.2 Routing Layers and Reserved Tracks
--------------------------------------

The block routes its signals on M1 to M7, and M8 and M9 carry its power grid only. Every third M7
track is reserved for the modem's sample buses crossing above the block. The chip must not route
over the block on M1 to M6, nor on M7 except on the reserved tracks that the abstract leaves open.
M7 is vertical with a 64 nm pitch, and the open tracks run the full die height. No wire, pin, strap
or via of the block lands on them.

.. include:: generated/pins_bunburia_ftl.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

The block's M7 tracks lie 16 nm plus a multiple of 64 nm from its origin, as the kit's track grid
does, so the block must be placed at an x position that keeps them on the chip's M7 tracks. The
abstract obstructs M7 with strips between the reserved tracks, each kept one spacing (32 nm) away
from them. M8 is obstructed over the core, and M9 over the power straps only.

M1 to M6 are obstructed over the whole die. Each signal pin keeps a notch in the obstruction of its
own layer, one pitch (48 nm) wider than the pin on every side and open to the die edge, so the chip
router reaches the pins on M4 and M5 from outside the die. Every obstruction on M1 to M7 states the
layer's minimum width as its DESIGNRULEWIDTH. A router would otherwise take the merged obstructions
as wide metal and keep 72 nm from them, which closes the pin notches and the reserved tracks.

4.3 Power Pins
--------------

VDD and VSS are pins on M9. Each is a set of vertical straps that run the core height, in pairs of
a VSS strap west of a VDD strap.

.. include:: generated/pins_bunburia_ftl.rst
   :start-after: .. begin straps
   :end-before: .. end straps

The grid below the M9 straps steps down through M8 (straps 5.4 um apart) and thin M7 straps on
unreserved tracks to the M5 and M6 straps and the rails. The chip grid must connect to every M9
strap.

5 Clocks, Modes and Resets
==========================

5.1 Clocks and Modes
--------------------

The block has two clocks, asynchronous to each other, and two modes. The clock periods are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - func
     - shift
   * - core_clk
     - 1474.56 MHz (0.678168 ns)
     - 100 MHz (10 ns)
   * - ring_clk
     - 200 MHz (5 ns)
     - 100 MHz (10 ns)

In func, scan_en and scan_mode are held at 0. In shift, scan_mode is 1, both resets are held high,
and every chain shifts at 100 MHz with scan_en at 1. Chains 0 to 18 are clocked by core_clk and
chain 19 by ring_clk. Every crossing between the clocks is inside the block and is constrained in
its own SDC.

scan_en is timed in the shift mode like the other scan pins, with an input delay of 0 to 2.0 ns
against each clock, counted from the mean clock arrival at the registers. The scan flops and clock
gates of each clock meet setup at SS and hold at FF against that clock. The paths from scan_en into
the other clock are bounded by one shift period with no hold check, as the crossings are. scan_mode
is held at 1 in shift and not timed, because it changes only while both clocks are stopped
(section 5.3).

Each clock has its own tree inside the block, and its insertion delay is in the timing models. The
port budgets of section 6 count from the mean clock arrival at the block's registers. The chip's
tree must therefore balance each clock pin of the block, with the insertion delay of section 6.1,
against the neighbours' flops.

5.2 Resets
----------

core_rst_n and ring_rst_n are active low and can be asserted at any time, asynchronously. Both edges
of each are synchronized inside the block. Each reset must be held low for at least 8 ring_clk
cycles (40 ns), and the ring master must wait 8 ring_clk cycles after a release before its first
flit (Bunburia-FTL Interface, section 5, derived in Bunburia-FTL Plan, section 6.4).

Power-up counts as a reset of both domains. The configuration is then lost, ERROR.CONFIG_LOST reads
1, and pilot_tready stays 0 until software writes CONTROL.ENABLE = 1. Software loads the slot
registers before it sets ENABLE, and loads the reference banks in the order of Bunburia-FTL
Interface, section 4.6, since only the idle bank of each cell can be written before a first beat.
The behaviour at the ports during and after each reset alone is given in Bunburia-FTL Interface,
section 5.

5.3 Scan Enable and Clock Stop
------------------------------

scan_en drives the scan enable of every scan flop and the test enable of every clock gate through a
buffer tree. The spare cells and the twelve SRAM macro gates, whose test enable is tied low, are
the exceptions. scan_mode drives the bypass multiplexers of the reset
synchronizers, and through them the synchronous resets of the registers and the enable of the
memory test's clock gate. The size of each tree and its arrival at its pins are given in the table
below. Arrivals count from a clock edge at the block's pin with no input delay, and include the
port driver of section 6 and the 5 percent OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - bunburia_ftl
     - bunburia_ftl8
   * - scan_en pins (clock gates among them)
     - 15,176 (876)
     - 16,386 (1,017)
   * - scan_en latest arrival at SS
     - 465.8 ps
     - 476.7 ps
   * - scan_en earliest arrival at FF
     - 51.0 ps
     - 71.6 ps
   * - scan_mode pins
     - 2,878
     - 2,868
   * - scan_mode latest arrival at SS
     - 559.6 ps
     - 541.7 ps
   * - scan_mode earliest arrival at FF
     - 86.1 ps
     - 81.8 ps

scan_en and scan_mode must change only while both clocks are stopped. The last rising edge must
have reached every register and clock gate before the change reaches the earliest of their pins,
and the change must have settled at the latest pin, with its setup time, before the next edge
arrives there. The figures in the table below are the larger of the worst setup or hold check of
each pin against its own clock and the bound from the extremes of the tree's arrivals and the
clock insertion delays, over SS and FF. The clock gates sample their test enable on their own
clock pin, nearer the root than the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - After the last edge, at least
     - Before the next edge, at least
   * - scan_en, bunburia_ftl
     - 246.4 ps
     - 342.8 ps
   * - scan_en, bunburia_ftl8
     - 203.3 ps
     - 353.6 ps
   * - scan_mode, bunburia_ftl
     - 175.5 ps
     - 446.6 ps
   * - scan_mode, bunburia_ftl8
     - 174.7 ps
     - 430.6 ps

The test controller must therefore change scan_en or scan_mode at least 0.25 ns after the last
rising edge of either clock at the block's pins, and give the next rising edge at least 0.5 ns after
the change. Any skew between the controller's edges and the block's pins adds to both. A change
midway between two shift edges 10 ns apart meets them with more than 4.5 ns to spare.

The figures come from the final layouts of release 1.7, each corner in a session of its own, with
the shift constraints (``make scan-enable`` and ``make ftl8-scan-enable``, steps of the release
build of commit 6bdc8f6, which write ``build/views/scan_enable.txt`` and
``build/ftl8/views/scan_enable.txt``). The whole sign-off runs of that build, R62a and R63a, time
the same scan_en paths in the shift mode and meet them at SS and FF. ``make
scan-enable-fails`` shows the report refusing constraints that hold scan_en at 0.

6 Port Budgets
==============

Every output port is driven by a flop, and every data input is captured by a flop at its pin.
pilot_tvalid, pilot_tlast, pilot_tuser[3] and the ring_in\_ ports also pass logic to the
pilot_tready and ring_out\_ flops, and sign-off times those paths against the same budgets. An
input delay is what the neighbour may spend on clock-to-output and wire up to the block's pin. An
output delay is what the neighbour may spend on wire from the block's pin and setup at its own
flop. The budgets are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Neighbour
   * - pilot_tdata, pilot_tvalid, pilot_tlast, pilot_tuser, pilot_tready
     - func
     - 270 ps
     - 270 ps
     - FFT, adjacent
   * - fe\_
     - func
     -
     - 370 ps
     - Front end, across the die
   * - eq\_
     - func
     -
     - 305 ps
     - Equalizer
   * - ring_in\_, ring_out\_
     - func
     - 2.5 ns
     - 2.5 ns
     - Ring nodes
   * - scan_in, scan_out 0 to 18
     - func
     - 270 ps
     - 270 ps
     - Test controller
   * - scan_in, scan_out 19
     - func
     - 2.5 ns
     - 2.5 ns
     - Test controller
   * - Every clocked port, scan_en included
     - shift
     - 2.0 ns
     - 2.0 ns
     - Tester

The minimum delays are 0 ps in every mode. The block accepts inputs that change right at the clock
edge, and its outputs change no earlier than the edge at their pins, so a neighbour's flop must need
no more hold than the wire from the block's pin gives it. The block was closed with a
BUFx4_ASAP7_75t_R driving every input and 5 fF on every port. A weaker driver or a heavier load must
be timed at the top with the timing models.

The budgets are set in the constraints of each mode (``constraints/func.sdc``,
``constraints/shift.sdc``) and checked in sign-off against the same figures in the block's sign-off
configuration.

6.1 Insertion Delays and Clock Tracking
---------------------------------------

The timing models hold the block's clock trees inside their arcs, so a neighbour's clock must reach
its flops at the block's mean register clock arrival. The insertion delays from each clock pin to
the clock pins of the rising-edge registers and of the twelve SRAM macros are given in the table
below, in ps, for both designs. ring_clk reaches no macro. Each corner comes from a view session
that loads that corner alone, in the release build of commit 6bdc8f6 whose whole runs are R62a and
R63a (``make insertion-delays``, ``build/views/insertion_delays.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 31 31

   * - Clock
     - Sinks
     - Corner
     - bunburia_ftl, least / mean / greatest
     - bunburia_ftl8, least / mean / greatest
   * - core_clk
     - registers (13,446 and 14,515)
     - SS
     - 249.2 / 260.3 / 285.2
     - 246.5 / 257.9 / 269.5
   * - core_clk
     - registers (13,446 and 14,515)
     - FF
     - 153.3 / 162.3 / 178.7
     - 148.9 / 159.8 / 174.3
   * - core_clk
     - SRAM macros (12)
     - SS
     - 256.1 / 262.5 / 273.2
     - 251.6 / 255.8 / 259.3
   * - core_clk
     - SRAM macros (12)
     - FF
     - 158.8 / 162.8 / 168.1
     - 152.4 / 160.0 / 167.9
   * - ring_clk
     - registers (901)
     - SS
     - 135.8 / 138.3 / 141.0
     - 135.0 / 139.9 / 142.9
   * - ring_clk
     - registers (901)
     - FF
     - 85.9 / 88.8 / 91.6
     - 86.2 / 90.8 / 93.7

A chip tree that is balanced to the block's mean at SS need not stay balanced at FF, and hold at FF
is where the port margins are smallest. ``make model-budgets`` therefore times every budget with
the neighbours' clock at the block's mean at SS, and at FF at the mean and also early and late by
10 percent of the block's FF mean register insertion delay (``BUDGET_TRACKING``). The allowance is
16.2 ps on core_clk and 8.9 ps on ring_clk in the block, and 16.0 ps and 9.1 ps in the derivative.
Only the balanced placement can fail the target. A port that the allowance takes below zero is
listed in ``build/views/budgets_allowance.txt`` with the least or greatest delay that the chip must
then give, counted from the block's mean clock arrival as above. No port of either design is taken
below zero, so the budgets of the table above stand.

The worst margin of each port group is given in the two tables below, in ps, with setup at SS and
hold at FF at the three placements of the neighbours' clock. The first table is the block's.


.. list-table::
   :header-rows: 1
   :widths: 24 10 16 16 17 17

   * - Ports
     - Count
     - Setup, SS
     - Hold, FF early
     - Hold, FF balanced
     - Hold, FF late
   * - pilot inputs
     - 262
     - +98.5
     - +11.7
     - +28.0
     - +44.2
   * - pilot_tready
     - 1
     - +191.9
     - +73.5
     - +57.2
     - +41.0
   * - fe\_
     - 97
     - +67.2
     - +56.0
     - +39.8
     - +23.6
   * - eq\_
     - 77
     - +184.8
     - +45.0
     - +28.8
     - +12.5
   * - ring_in\_
     - 51
     - +1,426.7
     - +11.5
     - +20.4
     - +29.3
   * - ring_out\_
     - 51
     - +2,248.1
     - +42.6
     - +33.7
     - +24.8
   * - scan_in, scan_out (func)
     - 40
     - +84.7
     - +15.8
     - +24.7
     - +25.5

The second table is the derivative's.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 16 17 17

   * - Ports
     - Count
     - Setup, SS
     - Hold, FF early
     - Hold, FF balanced
     - Hold, FF late
   * - pilot inputs
     - 262
     - +83.9
     - +10.9
     - +26.9
     - +42.9
   * - pilot_tready
     - 1
     - +105.4
     - +110.4
     - +94.4
     - +78.4
   * - fe\_
     - 97
     - +94.4
     - +54.3
     - +38.3
     - +22.3
   * - eq\_
     - 77
     - +185.9
     - +43.0
     - +27.1
     - +11.1
   * - ring_in\_
     - 51
     - +1,480.8
     - +8.4
     - +17.4
     - +26.5
   * - ring_out\_
     - 51
     - +2,235.9
     - +43.6
     - +34.5
     - +25.4
   * - scan_in, scan_out (func)
     - 40
     - +91.4
     - +8.4
     - +24.4
     - +27.4

An early neighbour clock costs the inputs hold, and a late one costs the outputs. ``make
model-budgets-allowance-fails`` shows the listing at an allowance of 60 percent, where 545 of the
block's ports fall below zero, each listed with its chip budget.

7 Register Ring
===============

The block is one node of the daisy-chained register ring, clocked by ring_clk. Its flits, register
map and acceptance rules are given in Bunburia-FTL Interface, section 4. The chip must keep the
following rules when it closes the ring through the block:

* ring_out\_ of the previous node connects to ring_in\_ of the block, and ring_out\_ of the block to
  ring_in\_ of the next node, field by field. Every node of the ring is clocked by the same ring_clk.
* The block registers every flit once, so it adds one ring_clk cycle to the ring, and there is no
  path from a ring_in\_ port to a ring_out\_ port without a flop. Each link between nodes is timed
  against the 2.5 ns budgets of section 6.
* NODE_ID is fixed at 0xB in the hard macro, and the block answers only flits whose
  ring_in_addr[15:12] is 0xB and whose ring_in_ack is 0. No other node may use node number 0xB.
* A flit that the block refuses, or that is for another node, passes unchanged with its ack bit as
  it came. The ring master must retry an access that returns with ring_out_ack at 0.
* While the block's ring domain is in reset, ring_out_valid is 0, so every flit passing through is
  dropped, including flits for other nodes. After the release the master waits as in section 5.2.

8 Power and IR Drop
===================

The block is powered at 0.63 V at SS. The power and IR-drop figures in section 2 are estimates. They
take the cells at the activity of the testbench's workload run. The SRAM macros are taken at the
kit's Liberty model, and the specification's powers, 2.0 mW per 256x64 macro and 1.2 mW per 256x32
macro (20.8 mW in all), are added to them unchanged. The SRAM timing model of the kit is typical
only. The block's constraints derate the macros' own delays by 10 percent each way at every corner
to cover it, so the timing through the macros rests on that derating.

Release 1.2 clocks each macro through a clock gate of its own, enabled only in a cycle in which the
macro is read or written. In the workload a history macro is accessed in 21.4 percent of the cycles,
an active reference bank in 2.9 percent and an idle bank never. The power at the workload fell from
94.4 mW to 53.45 mW, and 40.6 mW of that fall is the clock energy of the SRAM model, which charges
1.345 pJ on every edge of the macro's clock whether ce_in is high or not. The saving is only as good
as that model. A compiled SRAM that gates its own clock while it is not enabled would not spend most
of that energy in the first place, so with such a macro the block's power would be close to the new
figure both with and without the gates, and the gates would save little. The rest of the fall,
0.35 mW net, is the 1.6 mW that the registers of the estimator pipeline save behind their new clock
gates, less the gates themselves and a larger clock tree (Bunburia-FTL Plan, section 10.6).

The static IR drop was computed on the block's own grid from the M9 pins down, and the
specification's limit of 3 percent per rail (18.9 mV) was applied to that grid alone. It fell with
the power, to 0.57 percent on VDD and 0.36 percent on VSS. The drop of the chip's grid down to the M9
pins adds to the block's, so the limit must be shared out at the top, with the block's measured drop
(section 2) as its part. The macros' supply current now follows their accesses, so the chip's grid
sees current steps at the start and end of each symbol. Those steps were not analysed.

9 Memory Test
=============

The block tests its twelve SRAM macros with a March C- controller of its own, at speed on core_clk,
started and read over the register ring. The algorithm, the faults that it finds and its cost are
given in Bunburia-FTL Plan, section 9, and the registers, the rules and the results in Bunburia-FTL
Interface, sections 4.5 and 4.6.

9.1 Running a Test
------------------

A test needs the loop disabled and the datapath idle, so it is run between pilot symbols, and
pilot_tready stays 0 until the loop is enabled again. The register sequence is given in the table
below. Every write is retried until it is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 54

   * - Step
     - Access
     - Register
     - Value or condition
   * - 1
     - Write
     - CONTROL
     - 0x00000000, after the last beat of a symbol has been accepted
   * - 2
     - Write
     - MBIST_CONTROL
     - 0x00000001, or 0x00000003 to run with EXPECT_FAIL
   * - 3
     - Read, repeated
     - MBIST_STATUS
     - Until BUSY reads 0
   * - 4
     - Read
     - MBIST_FAIL
     - When MBIST_STATUS shows DONE with PASS at 0
   * - 5
     - Reload
     - REFERENCE, BANK_SELECT, CONTROL, STATUS
     - The steps of Bunburia-FTL Interface, section 4.6, which also enable the loop

After step 3, PASS with DONE means that every read of every macro matched. A fail bit names a
failing macro, and MBIST_FAIL gives the first failing read with its macro, address, March element
and background. The instance of each macro number is listed in Bunburia-FTL Interface, section 4.5.
REFUSED means that the core was not idle when the START arrived, because ENABLE was cleared inside a
symbol or before its evaluation had ended. Nothing was changed then, and software repeats the
sequence once the symbol and its evaluation have ended. A run with EXPECT_FAIL must fail every macro
at its first read, with the values that the interface gives, and so shows that the compare and fail
paths work.

9.2 Test Time
-------------

A test takes 5,126 core_clk cycles, 3.476 us (Bunburia-FTL Plan, section 9.3). Seen from the ring,
MBIST_STATUS reads BUSY = 0 about 3.52 us (about 704 ring_clk cycles) after the START was
acknowledged, because the ring clears its mark only with a snapshot requested after the core took
the START.

9.3 Faults Covered
------------------

The test finds stuck-at, transition and address decoder faults, coupling faults between words, and
bridges between the bits of a word that the checkerboard holds at opposite values, in every bit of
all twelve macros. It does not find data retention faults, since no pause is made, nor faults that
need more than one read, nor most neighbourhood pattern-sensitive faults. The macros are in no scan
chain. The fault classes are listed in Bunburia-FTL Plan, section 9.2.

9.4 Power and IR Drop During a Test
-----------------------------------

A test clocks all twelve macros in every cycle, which the workload never does, so the power at the
workload in section 2 holds no test. ``make mbist-power`` runs the sign-off command's power and IR
checks with a configuration of their own (``signoff/bunburia_ftl_mbist.toml``) on the gate
simulation of the ring run, over the window that the bench prints for the first test of the run:
from 200 ns to 3,200 ns after the START is acknowledged, so 3 us of the 3.48 us test. The results
are given in the table below, with release 1.1, which clocked every macro in every cycle, for
comparison. ``make mbist-signoff``, a step of ``make signoff``, runs the same configuration with
every check and the release bars, and gives the same figures (R62b, and R61c before it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Test window, R62b
     - Release 1.1 workload, R16
   * - Power at SS
     - 88.10 mW
     - 94.4 mW
   * - Static IR drop, worst rail
     - 0.89 percent (limit 3 percent)
     - 0.79 percent

Both are estimates on the SRAM figures of section 8. The chip's grid sees the current of all twelve macros
start and stop together at the ends of a test, and like the steps of section 8 this was not
analysed.

In release 1.5 the drop was the same at the workload and during a test (0.62 percent, 3.9 mV on
VDD) although the power was 70 percent higher, because the worst point was a core_clk leaf buffer
at the west end of a row, which draws the same current in both runs and reaches the grid through
one via stack 2.3 um away. The macros' extra power enters at their own pins, where the drop doubled
to about 2 mV during a test (runs/r18-derivative.rst). In release 1.7 the
worst drop during a test, 0.89 percent (5.6 mV on VDD), lies at the clock gate of cell 0's history
macro 3 at (92.9, 209.3) um, beside the northern history macros, where the macros' current during a
test sets it. At the workload the worst point is a core_clk leaf buffer at (45.1, 167.7) um, at 0.55
percent.

9.5 After a Test
----------------

The test overwrites every history word and both reference banks of each cell. BANK_SELECT and the
bank state in STATUS are not changed, and the first symbol after the test correlates nothing. Both
banks are reloaded in the order of Bunburia-FTL Interface, section 4.6, because the active bank
refuses writes until the first beat has swapped it out. A core reset during a test stops it and
leaves the same state, so the same reload follows the recovery. A ring reset leaves a running test
alone, but it clears EXPECT_FAIL and loses a START that had not yet reached the core.

10 Limits of This Release
=========================

The items below were not signed off to the specification's figures, or rest on estimates:

* The block has more cells than the 80,000 of the plan (section 2). It is built at two lanes, the
  lane count whose placed design comes nearest that size, and the rotators and angle units came
  out larger than estimated.
* Power, IR drop and every path through a macro rest on the SRAM figures of section 8. Most of the
  power saved in release 1.2 is the SRAM model's clock energy, and a compiled SRAM may not spend it.
* The sign-off DRC deck ran on the sample of windows given in section 2 (66 of 330 in the block, 74
  of 368 in the derivative), and the rest of the die was not checked by it. No antenna check ran,
  because the kit has no antenna rules.
* scan_mode is held in both modes and timed in no sign-off mode. Its arrivals and the clock stop of
  section 5.3 rest on the project's own report.
* The tracking allowance of section 6.1 covers a chip tree that tracks the block's within 10
  percent of its FF insertion delay between SS and FF.
* The timing models cover the func mode only and carry no power data. No typical-corner view is
  written.
* The kit has no layout of the SRAM macros, so the GDS holds their abstracts, and the chip must
  merge their layout where it is available.
* The macros are still in no scan chain. They are tested only by the memory test of section 9,
  which runs over the register ring and finds no data retention fault.
* These limits hold for the derivative of section 12 too, apart from the first.

11 Metal-Only Fixes
===================

11.1 Release Identity
---------------------

The ID register (ring index 0x000) tells releases apart. Its high half is 0x4246 in every release,
and its low half is the release, major number in bits 15 to 12, minor in 11 to 8 and metal revision
in 7 to 0. Release 1.3 reads 0x42461300, release 1.4, which adds the memory test, and release 1.5
read 0x42461400, release 1.6, which respins the layouts, reads 0x42461600, and release 1.7, which
confirms a bank selection after a core reset only once the replay has been applied, reads
0x42461700. Releases 1.0 to 1.2 all read 0x42460001, so software cannot tell release 1.0, which
takes a first beat that cuts a symbol short at once, from releases 1.1 and 1.2, which hold that beat
on the pins. The encoding never gives 0x0001, since its major number is at least 1, so a reading of
0x42460001 still marks one of those three releases. Each bit of the low half comes from one of a
pair of tie cells placed side by side, so a metal revision changes the value read without a new base
layer.

11.2 Spare Cells
----------------

The layout holds spare cells for a fix made in metal (Bunburia-FTL Plan, section 10.7). The inventory
below is generated from the final layout by scripts/spare_inventory.py (``make spare-inventory``).

.. include:: spare_inventory.rst

11.3 Making a Metal Revision
----------------------------

A metal revision is made as follows:

1. The RTL change is written as a patch in eco/, together with the change of RELEASE in
   rtl/release_pkg.sv (the metal revision field), of the bench's and the model's expected ID and of
   the cases, which ``scripts/metal_patch.sh`` writes for a revision that changes the ID alone. The
   patch is never applied to the checkout.
2. The logic that the patch adds is mapped by hand onto the cells of the nearest spare clusters,
   and the change list in eco/ names every pin that moves. A bit of the revision field moves from
   one tie of its pair to the other.
3. ``make metal-eco`` routes the changed nets on M2 to M4, with every other net held, and writes
   the final DEF, netlist, parasitics and GDS in build/metal. Its report lists the changed nets and
   the layers that they use, and shows every other net's wiring equal to the release's.
4. ``make metal-signoff`` runs the sign-off command on that layout with its own configuration. It
   builds the bench, the netlist simulation and the equivalence reference from the patched copy of
   the sources, and its [frozen] table holds the base layers, pins, outline and every mask from V4
   up to the release layout.

Such a revision changes at most the masks of M1 to M4 and V1 to V3, and only those that its wires
use. Revision 1 of release 1.7, which moves ID bit 0 to its TIEHI so that the block reads
0x42461701, changes M1 (via pads), V1 and M2 (run R62c). Revision 1 of releases 1.3 and 1.4 also
changed V2 and M3 (runs R27 and R33). Each was made and signed off to prove the stage on its own base, and
none is released.

12 Eight-Lane Derivative
========================

The derivative ``bunburia_ftl8`` is the block built with LANES = 8 in an outline of its own, and it
is released beside the block from release 1.5 on. It has the block's ports, registers, interlocks,
memory test, clocks, modes and port budgets, so the rules of sections 4.2, 4.3 and 5 to 11 hold
for it, with the figures of its own abstract in section 12.2. It takes a symbol in a quarter of the
block's cycles. Its outline, pins and pin order are those of its RTL freeze (Bunburia-FTL Plan,
section 14.6), and every later release keeps them, as the block keeps those of release 1.0. Its
views carry the cell name bunburia_ftl8, so both designs can sit in one library, but the derivative
needs a place of its own at the top.

12.1 Figures
------------

The figures below come from the release runs of release 1.7 (commit 6bdc8f6): R63a, the whole
sign-off run of the derivative with the release bars, and R63b, the run over the window of a memory
test (runs/r22-release-1.7.rst).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - bunburia_ftl8
   * - Sign-off result
     - SIGNOFF PASS with the release bars (R63a)
   * - Core outline
     - 148.23 x 221.40 um, 1.08 um inside the die on every side
   * - Placed cells
     - 108,441 (96,013 synthesized, 1,472 spare cells)
   * - Setup slack at SS, func
     - +18.8 ps
   * - Setup slack at SS, shift
     - +6,986 ps, scan_en included
   * - Hold slack at FF, func and shift
     - +7.3 ps
   * - Clock skew at the port registers, core_clk
     - 14.0 ps in func, 14.5 ps in shift (every scan flop is a port register there)
   * - Symbol of 273 RB, first to last accepted beat
     - 410 cycles (3,280 lane cycles)
   * - Loop latency, last beat to fe_update
     - 38 cycles
   * - Power at the workload, SS
     - 79.39 mW (estimate)
   * - Static IR drop at the workload, worst rail
     - 0.63 percent, 4.0 mV (estimate)
   * - Power and IR drop during a memory test
     - 90.19 mW and 0.65 percent, 4.1 mV (R63b, estimates)
   * - DRC
     - 0 violations in the 74 of the die's 368 windows that the sign-off command drew. The rest of
       the die was not checked by the kit's deck. 93,628 markers of 14 rules that stock blocks
       also break are not judged
   * - Antennas
     - Not checked, because the kit has no antenna rules
   * - LVS
     - Clean, by tracing the GDS's metal and vias to the cells' pins
   * - ID register and STATUS.EXTRA_LANES
     - 0x42461700 and 6
   * - Spare cells
     - 92 clusters, 1,472 cells, 1.30 percent of the standard-cell area, every site within 19.8 um

12.2 Outline and Pins
---------------------

The core is 2 wide to 3 high like the block's, sized by the block's rule from the derivative's own
netlist. Each interface keeps the edge, layer and pin count that it has in the block, at positions
of its own, and every third M7 track is reserved as in section 4.2. The die outline, pins, open
reserved tracks and power straps are read from the derivative's abstract and given below.

.. include:: generated/pins_bunburia_ftl8.rst

Its pins are those of the freeze abstract kept in ``release/1.5/``, which the floorplan reads.
``make ftl8-abstract-compare`` compares the current abstract, shape for shape, with the release
1.7 reference in ``release/1.7/``, whose outline and pins equal the freeze's.

12.3 Macros
-----------

The twelve SRAM macros stand in two rows against the north and south core edges, as in the block.
Each row holds one cell's two reference banks at its west end and its four antennas' history
macros east of them, and the lanes lie between the rows. The placements are given in the table
below, with the origin of each macro's abstract.

.. list-table::
   :header-rows: 1
   :widths: 52 20 16 12

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
   * - g_reference[0].u_reference_store.g_bank[0].u_sram.u_macro
     - fakeram7_256x32
     - 5.08, 180.48
     - N
   * - g_reference[0].u_reference_store.g_bank[1].u_sram.u_macro
     - fakeram7_256x32
     - 16.42, 180.48
     - N
   * - g_reference[1].u_reference_store.g_bank[0].u_sram.u_macro
     - fakeram7_256x32
     - 5.08, 1.08
     - FS
   * - g_reference[1].u_reference_store.g_bank[1].u_sram.u_macro
     - fakeram7_256x32
     - 16.42, 1.08
     - FS
   * - u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro
     - fakeram_256x64
     - 26.78, 180.48
     - FN
   * - u_front_correlator.g_cell[0].g_antenna[1].u_history.u_sram.u_macro
     - fakeram_256x64
     - 51.52, 180.48
     - N
   * - u_front_correlator.g_cell[0].g_antenna[2].u_history.u_sram.u_macro
     - fakeram_256x64
     - 70.25, 180.48
     - FN
   * - u_front_correlator.g_cell[0].g_antenna[3].u_history.u_sram.u_macro
     - fakeram_256x64
     - 94.99, 180.48
     - N
   * - u_front_correlator.g_cell[1].g_antenna[0].u_history.u_sram.u_macro
     - fakeram_256x64
     - 26.78, 1.08
     - S
   * - u_front_correlator.g_cell[1].g_antenna[1].u_history.u_sram.u_macro
     - fakeram_256x64
     - 51.52, 1.08
     - FS
   * - u_front_correlator.g_cell[1].g_antenna[2].u_history.u_sram.u_macro
     - fakeram_256x64
     - 70.25, 1.08
     - S
   * - u_front_correlator.g_cell[1].g_antenna[3].u_history.u_sram.u_macro
     - fakeram_256x64
     - 94.99, 1.08
     - FS

12.4 Throughput, Latency and Power
----------------------------------

The derivative takes the first to the last accepted beat of a 273-RB symbol in 410 core_clk cycles
(278 ns), against 1,637 in the block, and its loop latency from the last beat to fe_update is 38
cycles, within the 40 of the specification. The port budgets of section 6 are the block's.

The history macros are read at four times the block's rate, so the derivative takes 79.39 mW at the
workload, against the block's 51.58 mW. During a memory test it takes 90.19 mW, little more than at
the workload, because the test clocks the twelve macros as the block's does and the lanes are idle.
The worst static IR drop is 0.63 percent of VDD at the workload and 0.65 percent during a test, both
estimates on the SRAM figures of section 8 (``make ftl8-mbist-power`` for the test window). The chip
grid must connect every M9 strap, as for the block.

12.5 Telling the Designs Apart
------------------------------

From release 1.5 on the block and the derivative read the same ID, 0x42461700 in release 1.7
(0x42461600 in release 1.6 and 0x42461400 in release 1.5). Software
tells them apart by STATUS.EXTRA_LANES (STATUS[11:8]), which reads 0 in the block and 6 in the
derivative, and is valid from the first read after a ring reset (Bunburia-FTL Interface, section
4.2). A metal revision changes ID[7:0] in either design alone, so the pair (ID, EXTRA_LANES) names a
design and its revision.

12.6 Views and Metal Revisions
------------------------------

Every ``make`` target of section 3 and section 11 has a derivative form with the prefix ``ftl8-``,
which writes into ``build/ftl8``: ``make ftl8-views`` writes the views of section 3 under the names
bunburia_ftl8, ``make ftl8-model-budgets`` times the port budgets on its timing models (581 ports
at SS, worst +83.9 ps, and 579 at FF, worst +17.4 ps balanced and +8.4 ps with the allowance of
section 6.1), and ``make ftl8-loop-report`` writes the
document Loop Report of the derivative. Its spare inventory is listed below (``make ftl8-spare-inventory``).

.. include:: spare_inventory_ftl8.rst

A metal revision of the derivative is made as in section 11.3, from the patch
``eco/bunburia_ftl8-release-1.7.patch``, which also rewrites the derivative's cases, and with its
own configuration ``signoff/bunburia_ftl8_metal.toml``. Revision 1, which moves ID bit 0 to its
TIEHI so that the derivative reads 0x42461701, uses the derivative's own tie pair, changes M1 (via
pads), V1, M2, V2 and M3 (run R63c), and is made to prove the stage, not released. Its spares reach
every site within 19.8 um, against the 20 um of the specification, so a fix that needs a spare gate
can be carried as in the block.
