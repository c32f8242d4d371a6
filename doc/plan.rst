=================
Bunburia-FTL Plan
=================

1 Function
==========

Bunburia-FTL tracks the Doppler shift and the sampling-clock offset of two cells at once, the serving
cell (cell 0) and the target cell (cell 1), from tracking reference signals that may land on the same
resource elements. It is the hard macro ``bunburia_ftl`` on ASAP7, clocked by ``core_clk`` at
1474.56 MHz (0.678168 ns, twelve times the 122.88 Msps sample rate), with twelve SRAM macros. It
was planned at about 80,000 placed cells, and it is built at the lane count nearest that size, two
lanes, with 86,558 placed cells (section 10.1).

Pilot elements arrive from the FFT as pairs of adjacent elements for four antennas on a 256-bit
stream. Each pair is solved as an exact 2x2 system against both cells' QPSK references, which
separates the two cells. Each estimate is correlated with the estimate of the same pair in the
previous pilot symbol, the products are summed over the antennas, and the phase ramp predicted by
the current loop words is removed. Two accumulators per cell collect a Doppler vector and a
sampling-offset vector over the symbol. At the end of the symbol an angle unit and a
proportional-integral loop filter turn them into a new frequency word and timing word for the
front end, and into error and level words for the equalizer. Configuration, status and the
reference sequences are reached over a daisy-chained register ring clocked by ``ring_clk``, which
also starts and reads a built-in test of the twelve macros (section 9).

The ports, the register map and the behaviour seen at the ports are specified in Bunburia-FTL
Interface. The requirements are in Bunburia-FTL Requirements.

2 Data Flow and Units
=====================

Every beat of the stream is one pilot pair. A 273-RB symbol has 819 pilot elements and arrives in
410 beats, the last of which holds one element. The units below are listed in data-flow order, with
the parameter ``LANES`` (2 to 8, built at 2) setting the number of correlator lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Instances
     - Function
   * - pilot_input
     - 1
     - Input register at the west edge, two-entry skid buffer, framing and per-antenna copy
   * - symbol_control
     - 1
     - Symbol start, qualification of pairs and the hold of a first beat until the loop words are ready
   * - reference_store
     - 2
     - Two banks of QPSK references per cell, written from the ring into the idle bank
   * - joint_estimator
     - 4
     - Per antenna, the 2x2 solution of a pair for both cells, rounded to 12-bit I and Q
   * - history_store
     - 8
     - Per cell and antenna, one 256x64 SRAM with read-ahead and write-behind scheduling
   * - product_stream, corr_lane
     - 1, LANES
     - Products of each estimate with the conjugate of the previous symbol's estimate, LANES per cycle
   * - antenna_sum
     - 2
     - Per cell, the saturating sum of the four antenna products
   * - phase_generator, phase_rotator
     - 2, 2
     - Per cell, the predicted phase ramp (24-bit accumulator, sine table) and the complex rotation
   * - loop_accumulator
     - 2
     - Per cell, the 40-bit complex Doppler and sampling-offset accumulators
   * - angle_unit
     - 2
     - Per cell, angles of three vectors by a 14-step CORDIC at one micro-rotation per cycle
   * - loop_filter, loop_outputs
     - 2, 1
     - Per cell, proportional-integral filters for both words, and the port registers of fe\_ and eq\_
   * - ring_node, core_registers
     - 1, 1
     - Ring stop and ring copy of the configuration, the core copy, and the three clock crossings

A symbol that is first of a burst writes its estimates to the history but is not correlated and does
not update the loop. The distance to the previous pilot symbol differs within and between bursts, so
each of the four reference slots has its own distance, gains, geometry and first-of-burst flag.

3 Number Formats
================

Results must match the reference model bit for bit. The formats used at the unit boundaries are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Quantity
     - Format
   * - Input I and Q
     - Q1.15 signed, 16 bits (value n / 32768)
   * - Estimate I and Q
     - 12 bits signed in units of 2^-11 (Q1.11), rounded half to even, saturated to [-2048, 2047]
   * - Phase
     - 24-bit unsigned fraction of a turn, taken mod 2^24
   * - Angle
     - 16-bit signed fraction of a turn, taken mod 2^16
   * - Frequency word F
     - 24 bits signed, turns per sample times 2^24 at 122.88 Msps (1 LSB = 7.32 Hz)
   * - Timing word T
     - 24 bits signed, fractional sampling-clock error times 2^32 (1 ppm = 4295 LSB)

In the equations, ``sat_N(x)`` clamps x to [-2^(N-1), 2^(N-1) - 1], ``x >>> k`` is an arithmetic
(floor) shift, ``rne`` rounds half to even, and ``bitlength(m)`` is the position of the highest set
bit of m plus one. Every intermediate result is exact unless a saturation or a modulus is written.

4 Loop Equations
================

The framing of symbols, pairs and elements on the stream is given in Bunburia-FTL Interface,
section 2. Pair p of a symbol is carried by its beat p and holds elements k = 2p (e = 0) and
k = 2p + 1 (e = 1).

4.1 Joint Estimator
-------------------

The reference symbol r(c, e) of cell c for element k = 2p + e is read from the cell's active bank in
the symbol's slot s. It lies in word ``s*64 + (k >> 4)`` at bits ``[2*(k & 15) +: 2]``. Bit 0 set
means I = -1, else +1, and bit 1 set means Q = -1, else +1. With y(e) the received element of one
antenna as complex integers, the estimator computes::

   det  = r(0,0) * r(1,1) - r(1,0) * r(0,1)
   N(0) = r(1,1) * y(0) - r(1,0) * y(1)
   N(1) = r(0,0) * y(1) - r(0,1) * y(0)
   w    = conj(det) / 4   if |det|^2 = 16
   w    = conj(det) / 2   if |det|^2 = 8
   M(c) = N(c) * w
   est(c) = sat_12(rne(M(c) / 64))      per component

The components of det are 0, +-2 or +-4, so w is one of +-1, +-j or +-1+-j and the estimator has no
multiplier. N fits in 19 bits (it reaches +131072 when both elements are -32768 - 32768j) and M in 20 bits, both exactly. A pair is singular when det = 0. A pair
is present unless it is the last beat's pair with its second element marked absent. The flag
``pair_valid = present && !singular`` is common to all antennas and both cells, and a pair that is
not valid gives the estimate 0 + 0j.

4.2 History and Correlation
---------------------------

History word w (0 to 255) of a cell and antenna holds pair 2w in bits [24:0] and pair 2w + 1 in bits
[56:32], each as {valid, Q[11:0], I[11:0]}. Bits [31:25] and [63:57] are 0. For each pair p of a
symbol that is well formed so far, the previous estimate g is read from the history at p, then the
current estimate h and its pair_valid are written at p. The last word of a symbol is written even
when it is half filled, with the missing pair's valid bit at 0.

The register ``prev_count`` holds the beat count (1 to 512) of the previous well-formed symbol. It is
0 after a core reset and after a malformed symbol. ``first_of_burst`` is the slot's FIRST_OF_BURST
bit as captured for the symbol. A pair counts, and its products are summed, under the following
rule::

   counted(p) = pair_valid(p) && g.valid && p < prev_count && !first_of_burst
   zr(a)      = sat_24(hI*gI + hQ*gQ)
   zi(a)      = sat_24(hQ*gI - hI*gQ)
   u(c)       = ( sat_24(sum_a zr(a)), sat_24(sum_a zi(a)) )     if counted(p)
   u(c)       = 0                                                 otherwise

The sum over the four antennas is exact in 26 bits before it is saturated. The SRAMs have no reset,
so the count and the valid bits are what keep uninitialized or stale history out of the sums.

4.3 Phase Rotator
-----------------

At the start of a symbol the slot s gives the distance D (16 bits unsigned, samples), the position
C0 of the first pair relative to the carrier (10 bits signed, pairs, -205 for a 273-RB symbol
centred on the carrier), the spacing SP (4 bits unsigned, subcarriers per pair) and the split SPLIT
(10 bits unsigned). F and T are the cell's words as left by every earlier symbol's evaluation. The
phase of pair p and its rotation are::

   slope = ((T * D * SP) >>> 20) mod 2^24
   start = (F * D + slope_s * C0) mod 2^24           slope_s = slope read as 24-bit signed
   phi(0) = start
   phi(p+1) = (phi(p) + slope) mod 2^24
   idx = ((phi(p) + 8192) >> 14) mod 1024
   q = idx[9:8]
   f = idx[7:0]
   SIN[i] = floor(16384 * sin(2*pi*i/1024) + 0.5)    i = 0 .. 256, SIN[256] = 16384

   q = 0:  c =  SIN[256-f]    s =  SIN[f]
   q = 1:  c = -SIN[f]        s =  SIN[256-f]
   q = 2:  c = -SIN[256-f]    s = -SIN[f]
   q = 3:  c =  SIN[f]        s = -SIN[256-f]

   v_r = sat_24((u_r*c + u_i*s + 8192) >>> 14)
   v_i = sat_24((u_i*c - u_r*s + 8192) >>> 14)

The product T * D * SP is exact in 44 bits. The rotation is by -phi(p), so v = 0 for a pair that did
not count. Using C0 in the start phase places the pivot of the timing ramp at the carrier instead of
at the first pair, so a sampling offset does not bias the frequency word.

4.4 Loop Accumulators
---------------------

Each cell has two complex accumulators D and S of 40 bits per component. They cannot overflow,
because every component of v is below 2^23 in magnitude and a symbol has at most 512 pairs. Pair 0
loads and later pairs add::

   sign(p) = -1   if p < SPLIT
   sign(p) = +1   otherwise
   D = v            (p = 0)        D = D + v            (p > 0)
   S = sign(p)*v    (p = 0)        S = S + sign(p)*v    (p > 0)

The counts n_low and n_high are the numbers of counted pairs with p < SPLIT and with p >= SPLIT. At
the last beat of a well-formed symbol the final D, S, n_low, n_high and first_of_burst pass to the
angle unit, while the next symbol accumulates.

4.5 Angle Unit
--------------

The angle of a vector (x, y) with components of up to 42 bits signed is computed as follows::

   if x = 0 and y = 0:  angle = 0
   m = max(|x|, |y|),  b = bitlength(m)
   if b > 20:  x = x >>> (b-20),  y = y >>> (b-20)
   else:       x = x << (20-b),   y = y << (20-b)
   if x < 0:   x = -x,  y = -y,  base = 32768
   else:       base = 0
   z = 0
   for i = 0 .. 13:
       if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
       else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
   A[i]  = floor(atan(2^-i) / (2*pi) * 2^20 + 0.5)
   angle = (base + ((z + 8) >>> 4)) mod 2^16, read as signed

Each cell issues three vectors back to back: D, D + S and D - S. The level is
``bitlength(max(|D_r|, |D_i|))`` in 6 bits, and 0 when D = 0.

4.6 Loop Filter
---------------

An evaluation is made for every well-formed symbol that is not first of a burst. The errors are::

   e_f = angle(D)
   e_t = (angle(D+S) - angle(D-S)) mod 2^16, read as signed

The gains FREQ_KP, FREQ_KI, TIME_KP and TIME_KI (16 bits unsigned) come from the symbol's slot. The
frequency loop runs when n_low + n_high > 0, and the timing loop runs when n_low > 0 and n_high > 0.
A loop that runs updates its integrator and word as follows, with acc + e*kp exact in 41 bits::

   acc  = sat_40(acc + e*ki)
   word = sat_24((acc + e*kp) >>> 16)

A loop that does not run keeps its integrator and word. A core reset sets both integrators and both
words of each cell to 0. The words and errors are presented on the fe\_ and eq\_ ports as specified
in Bunburia-FTL Interface, section 3.

4.7 Symbol Ordering
-------------------

Symbol n is always rotated with the words left by the evaluations of every earlier symbol, so results
never depend on the gaps between symbols. The first beat of a symbol is not taken into the datapath
until no earlier evaluation is in flight and the start phase and slope computed from the final words
will be ready when its first pair needs them. The phase generator delivers its first phase at most 8
cycles after the symbol starts and one phase per cycle after that, and pair 0 reaches the rotator no
earlier than 9 cycles after the start.

5 Pipeline, Throughput and Latency
==================================

At eight lanes the block accepts one beat per cycle within a symbol. Once the first beat of a
410-beat symbol is accepted, its beats are accepted in 410 consecutive cycles. A symbol that follows
directly waits for the previous evaluation, which costs about one loop latency between symbols. In
operation pilot symbols are thousands of cycles apart, so this never stalls the stream.

With fewer lanes the eight products of consecutive beats form one stream that the lanes take in
order, LANES per cycle, so a beat may straddle two cycles. Stream item j is the product of cell
j mod 2 and antenna j / 2, so at two lanes each cycle carries one antenna of both cells. A 410-beat
symbol (3280 products) takes about 3280 / LANES cycles, and the history stores and every other unit
keep their full size. The block is built at LANES = 2 (section 10.1).

Below eight lanes the product path adds issue cycles to the loop latency, ceil(8 / LANES) - 1 of
them for a beat that starts on a cycle boundary. The measures below keep the 40-cycle limit at every
lane count, because the equalizer's schedule does not change with it.

* pilot_tready is paced by a forecast of the items that a beat will find ahead of it in the
  product stream when its estimate arrives, five cycles after it is taken. Below five lanes a beat
  can wait on the pins without slowing the stream, and a last beat (pilot_tlast) is accepted only
  when the stream will be empty on its arrival. From five lanes on a beat is accepted while the
  items ahead and its own eight fit in three issue cycles.
* A first beat that arrives inside a symbol, and so cuts it short, is held on the pins until its
  symbol starts, as at a boundary, because it may also be a last beat. Below five lanes pilot_tready
  stays low while the pins are idle, so every beat is seen before it is accepted. From five lanes on
  such a first beat can still be accepted unseen and then waits at the head for the start phase. Its
  symbol counts no pair, so its evaluation bypasses the angle units and filters, and its pulse comes
  at most 33 cycles after the beat.
* When nothing waits, the estimate and the stored pair go straight to the multipliers, and later
  slices come from operand registers loaded one cycle ahead, so no buffer register lies in the
  path.
* At two lanes the antenna sum is kept exact over the slices, and the last slice takes one add and
  the saturation in one cycle, one cycle sooner than the four-input sum. The saturation applies to
  the exact sum in both forms, so the result is the same.

The resulting latency is 40 cycles at two lanes (38 plus three issue cycles, less one in the antenna
sum), and at most 40 at every other count, for a sustained 273-RB symbol and for a lone beat after
an idle gap (runs/, lane counts).

The loop latency counts the core_clk edges from the edge that accepts the last beat of a symbol to
the edge that sets fe_update to 1. Its limit at eight lanes is in section 13, and
the plan is shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Unit group
   * - Input register, skid buffer and per-antenna copy
     - 2
     - front input
   * - Joint estimator (products and numerators, division by det, rounding)
     - 3
     - front input
   * - History read, correlator multiply and lane output register
     - 3
     - correlator
   * - Antenna sum
     - 2
     - correlator
   * - Phase rotator (complex multiply and rounding)
     - 3
     - loop
   * - Accumulators
     - 1
     - loop
   * - Angle unit (normalize, fold, 14 micro-rotations, round, three vectors)
     - 20
     - loop
   * - Errors, gain multiply, integrator and output register
     - 4
     - loop
   * - Total
     - 38
     -

The table gives the eight-lane path. The front input takes 5 cycles from an accepted beat to its
estimate, the correlator 5 more to the pair's antenna sum (7 at two lanes, as derived above), and the loop 28 cycles from there to fe_update. The rotator's 24-bit phase
accumulator and the 40-bit correlation accumulators complete in one cycle each behind their load or
clear select, and they must never be retimed. Every other row is pipelined to the stage rule of
section 11. A row that grows must be paid for in another row, because the equalizer consumes both
cells' updates on a fixed schedule.

6 Clocks, Resets and Modes
==========================

6.1 Clocks and Modes
--------------------

The two clocks are asynchronous to each other. The table below gives their periods in the two modes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - func
     - shift
   * - core_clk
     - 0.678168 ns (1474.56 MHz)
     - 10 ns (100 MHz)
   * - ring_clk
     - 5 ns (200 MHz)
     - 10 ns (100 MHz)

In func, scan_en and scan_mode are 0. In shift, both are 1 and every chain shifts at 100 MHz. Both
change only while both clocks are stopped. From release 1.6 the shift mode times scan_en against
each clock, with the scan pins' budget, to every scan enable and clock gate test enable, so the
hand-off can state the clock stop that a change needs. scan_mode stays held at 1 there.

6.2 Reset Synchronization
-------------------------

Each domain has its own active-low reset input (core_rst_n, ring_rst_n). Both edges of each reset
are synchronized, with 3 flops in core_clk and 2 flops in ring_clk, so an asynchronous assertion
never reaches the synchronous ports. Only the synchronizer flops see the raw reset, and every other
register with a reset has a synchronous one, because ASAP7 scan flops have no asynchronous reset. In scan_mode the
synchronizers are bypassed and the reset inputs act directly.

A reset of either domain also clears both sides of every crossing (configuration channel, snapshot
channel and reference FIFO) before either side accepts a transfer. For this, each domain receives the
AND of both raw resets through its own synchronizer. The logic's reset is the last synchronizer
stage delayed by one more flop. pilot_tready and ring_out_valid are cleared from the last stage itself,
so each falls from its port flop one edge before the logic behind it enters reset, and no transfer is
accepted by logic in reset. Only the last stage of a synchronizer fans out.

6.3 Reset of One Domain or Both
-------------------------------

The ring keeps its own copy of the configuration, and the core keeps another, which decides the
active reference banks. Each copy has a complete flag (ring_copy_valid, core_config_valid). The
effect of each reset is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Recovery
   * - core_rst_n alone
     - History qualification (prev_count), loop integrators and words, fe\_ and eq\_ outputs, bank
       state, the core copy, counters, a memory test and its results, both sides of every crossing
     - The ring replays every configuration register to the core, then commits. pilot_tready stays 0
       until the commit, and beats are discarded until the next first beat.
   * - ring_rst_n alone
     - The ring copy (marked invalid, with EXPECT_FAIL), ERROR, both sides of every crossing
     - The core keeps tracking, and a memory test runs on. No core-side access is acknowledged until
       one snapshot has reloaded the ring copy of the configuration and the bank state from the core.
   * - Both, or one during the other's recovery
     - Both copies are lost
     - The ring loads the defaults (all zeros), sets ERROR.CONFIG_LOST and replays the defaults. ENABLE
       is then 0, so pilot_tready stays 0 until software writes CONTROL.ENABLE = 1.

During a replay a BANK_SELECT value sets the active bank of each cell directly, with nothing pending.

6.4 Minimum Reset Length
------------------------

Each reset must be held low for at least 8 ring_clk cycles (40 ns), which is about 59 core_clk
cycles. The length is set by the ring side of the crossings. A reset of either domain reaches the
ring side through the two-stage synchronizer within 3 ring_clk cycles, counting the sampling phase.
Both sides of a crossing must then be held cleared together for one cycle, and a request or
acknowledge toggle already inside a two-stage synchronizer needs 2 more cycles to drain into cleared
flops. That is 6 ring_clk cycles, and the 2 further cycles are margin. In core_clk the 3-stage
synchronizer needs 4 of the 59 cycles.

After a release, the ring master must wait 8 ring_clk cycles before the first flit, because the ring
side stays in reset for up to 3 ring_clk cycles after ring_rst_n rises and a flit sent then is dropped.

7 Memories
==========

The block uses twelve single-port SRAM macros of the ASAP7 platform, each behind a wrapper, as listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 16 14 28

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Word
   * - Estimate history
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 8 x 702.24
     - Two pairs of 12-bit I and Q, each with a valid bit
   * - Reference symbols
     - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - 4 x 351.12
     - Sixteen 2-bit QPSK symbols

The macros take 5,617.9 um2 and 1,404.5 um2, which is 7,022 um2 in all. A history word holds two
consecutive pairs, so each history store needs one read and one write every two beats. It alternates
them, with reads running ahead of the data and writes behind it. A read of a word whose write is
still pending holds the datapath until the write is done. A reference bank holds four slots of 64
words, 1,024 symbols each, which covers 273 RB at three pilots per RB. One reference word serves
eight beats.

The wrappers (sram_history, sram_reference) drive ce_in from read or write and we_in from write, and
never assert both in one cycle. The memory test collar of section 9 selects between the function's
access and the test's in front of the pins. Read data is captured two cycles after the read request
in a register beside the macro pins, with no logic between rd_out and that register, because the
access time is 218 ps of a 678 ps period. That register is clocked through a clock gate enabled by
the read request delayed by one cycle. The platform's behavioural model of these macros ORs a write
into the old word and gives X when ce_in is 0. The testbench therefore uses a correct model of its
own, and the RTL captures rd_out only in the cycle after a read.

Each macro's clock comes from a clock gate of its own in the wrapper, so the macro sees a clock edge
only in a cycle in which it is accessed. The kit's SRAM models charge 1.345 pJ on every edge of clk,
whatever ce_in is, which at 1474.56 MHz is 3.97 mW for a macro clocked in every cycle. The gate's
enable is listed below for each wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Wrapper
     - Gate enable
     - Source
   * - sram_history
     - read or write, equal to ce_in
     - the history store's port registers, or the collar's command register
   * - sram_reference
     - read window of the active bank, test read, or write
     - symbol_control's read window, the collar's command register, the ring's write

The reference read also waits for the history hold, which is ORed from both macro rows and arrives
late. The read window leaves that hold out, so the gate's enable settles well before the read. Every
read lies inside the window, which the assertion read_in_window checks in every run. Since the hold
never stops a beat that can be taken (proved by ``make history-hold``), the window is the read itself
in every reachable cycle. The gates' test enable is tied low, because the macros are in no scan chain.
In shift and in capture the macro clock follows the enable as in function, and the pin register
shifts through its own gate. In the workload run a history macro is accessed in 21.4 percent of the
cycles, an active reference bank in 2.9 percent and an idle bank never.

8 Scan and Clock Gating
=======================

The block has full scan with muxed-D scan flops, in 20 chains of one clock domain each. Chains 0 to
18 are in core_clk and chain 19 is in ring_clk, each about a thousand flops long. The flops are swapped
for their scan twins after the floorplan, and the chains are stitched by location after the first
global placement. In the RTL, scan_out is tied to 0 and scan_in is unread. The synchronizer flops stay
plain flops outside the chains, so no chain begins or ends on a synchronizer stage.

Clock gates are integrated clock-gating cells (ICGx1_ASAP7_75t_L) behind the clock_gate wrapper,
with their test enable on scan_en, so every gated register shifts in shift mode. The RTL gates the
angle units' pipelines, the SRAM pin registers, the memory test logic (section 9.5), the per-antenna
copy of the head beat and each of the four joint estimator stages, which load only with a beat.
Synthesis infers further gates with the same cell for registers with an enable of eight bits or
more. Three quarters of the registers are then clocked through a gate. The SRAM clock gates are the
only ones with the test enable tied low (section 7). scan_en is distributed by a buffer tree.

9 Memory Test
=============

The twelve macros are tested by a memory built-in self-test (MBIST) at speed on core_clk. One
controller, mbist_controller, runs March C- on all twelve macros in parallel. A collar,
mbist_collar, inside each SRAM wrapper applies the controller's commands to its macro and compares
every word read. The test is started and read over the register ring through MBIST_CONTROL,
MBIST_STATUS and MBIST_FAIL (Bunburia-FTL Interface, section 4.5). It needs the loop disabled and
the datapath idle, and it overwrites every history word and both reference banks of each cell.

9.1 Algorithm
-------------

The March C- elements are numbered 0 to 5, and MBIST_FAIL reports the element of a failing read by
that number. They are listed in the table below, where 0 at an address stands for the background
word of that address and 1 for its inverse.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Element
     - Address order
     - Operations at each address
   * - 0
     - Ascending
     - w0
   * - 1
     - Ascending
     - r0, w1
   * - 2
     - Ascending
     - r1, w0
   * - 3
     - Descending (255 down to 0)
     - r0, w1
   * - 4
     - Descending
     - r1, w0
   * - 5
     - Ascending
     - r0

The whole March runs first on the solid background, in which every bit of the background word is 0,
and then on the checkerboard, in which bit i of the word at address A is (i + A) mod 2. Address 0
then holds 0xAAAA...AAAA and address 1 holds 0x5555...5555. One operation is issued in every
core_clk cycle, with no gap between elements or backgrounds.

Every read compares the whole word, 64 or 32 bits, including the history bits that the function
always writes as 0. A read fails when its word differs from the expected word in any bit. Each
macro's failing reads set its own fail bit, and the first failing read in test order is recorded
with its macro, address, element and background. When several macros fail on the same read, the
lowest macro number is recorded. With EXPECT_FAIL set, every read is compared with the inverse of
its expected word, so a fault-free test fails every macro at its first read. This shows the
compares and the fail path at work, which a passing test cannot show.

9.2 Faults Covered
------------------

The fault classes that the test detects and those that it misses are given in the table below. A
detected class is detected in every bit of a word, because every read compares the whole word.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Fault
     - Detected
     - Reason
   * - Stuck-at
     - Yes
     - Every cell is read as 0 and as 1
   * - Transition, rising and falling
     - Yes
     - Every cell is written from 0 to 1 and from 1 to 0, and read after each write
   * - Address decoder faults, two addresses aliased
     - Yes
     - Every address is read after writes in both address orders
   * - Coupling between cells of different words, of the idempotent, inversion and state kinds
     - Yes
     - Aggressors switch both ways in both address orders, and victims are read in both states
   * - Bridge between two bits of one word whose indexes differ by an odd number (adjacent bits
       among them)
     - Yes
     - The checkerboard holds the two bits at opposite values
   * - Coupling within one word, and bridges between bits whose indexes differ by an even number
     - No, in general
     - A word is written as a whole, and such bits hold equal values in both backgrounds
   * - Data retention
     - No
     - No pause lies between a write and its read
   * - Dynamic and read-disturb faults that need more than one read
     - No
     - Every write is followed by one read only
   * - Neighbourhood pattern-sensitive faults
     - Mostly not
     - Two backgrounds set few of the neighbourhood patterns
   * - Faults in the macro's clock gate and in the collar's select
     - In part
     - Only as far as the test's own accesses exercise them, so their functional inputs are not tested

The macros stay in no scan chain (section 7), so this test is their only one.

9.3 Test Time
-------------

Each background takes 256 operations in element 0, 2 x 256 in each of elements 1 to 4 and 256 in
element 5, so a test issues 2 x (256 + 4 x 512 + 256) = 5,120 operations. The edge that applies
START sets BUSY, and MBIST_STATUS.CYCLES counts every core_clk edge after it up to the edge at
which BUSY falls. The count is derived in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Edges
     - Count
     - Register loaded
   * - 1 to 5,120
     - 5,120
     - Controller command register, one operation at each edge
   * - 5,121 to 5,125
     - 5
     - For the last read: collar command register, macro, pin register, collar compare register,
       controller fail register
   * - 5,126
     - 1
     - Controller result registers, where BUSY falls
   * - Total
     - 5,126
     -

The first command is loaded one edge after the applied START, and every read's result reaches the
result registers six edges after its command. A test therefore takes 5,126 cycles, which is
3.476 us at 678.168 ps.

A test clocks all twelve macros in every cycle, which no function does. No test runs in the workload
run, so the power at the workload (section 10.6) remains that of the function alone. The power and
IR drop during a test are measured over a window of the test and given in Bunburia-FTL Integration
Notes, section 9.

9.4 Controller and Collars
--------------------------

The controller's sequencer steps through the elements and addresses and sends one 14-bit command in
every cycle to all twelve collars: select, read, write, compare, background, polarity and the 8-bit
address. Each collar registers the command beside its macro. While select is 1, the collar drives
the macro's read, write, address and write data from the command in place of the function's, and
builds the write word from the background, the polarity and the parity of the address. Two check
stages carry a read's compare flag, background, polarity and address parity to the cycle in which
the pin register holds its word, and the collar's fail register is set when the word differs from
the expected one. The twelve fail bits return to the controller's fail register. The controller
keeps a 14-bit record of each operation (compare, last, background, element, address) in a shift
register as deep as that path, so each read's result meets its own record.

The controller's registers are counted by field in the table below.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Field
     - Registers
   * - Sequencer: running, background, element, step, second operation of a pair, EXPECT_FAIL
     - 15
   * - Command to the collars
     - 14
   * - Record of the operation issued
     - 14
   * - Records of the reads in flight, five of 14 bits
     - 70
   * - Fail register, one bit per macro
     - 12
   * - Status: BUSY, DONE, PASS, REFUSED
     - 4
   * - Fail bits
     - 12
   * - CYCLES
     - 13
   * - First failure
     - 17
   * - Total
     - 171

A collar holds 23 registers: the command (14), two check stages of 4 bits and the fail bit. The
twelve collars hold 276, and the test logic 447 in all. Their areas in the synthesis of release 1.4
are given in the table below, with the rest of the block's change taken as the difference.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Area (um2)
   * - Controller
     - 89.6
   * - History collars, 8 x 21.3
     - 170.4
   * - Reference collars, 4 x 18.2
     - 72.8
   * - Ring node, added registers and decode
     - +41.1
   * - Core registers, START decision
     - +4.2
   * - Rest of the block, by difference
     - -21.5
   * - Total change
     - +356.6

The synthesized netlist grows from 77,641 to 80,414 cells, and its area with the macros from
17,785.2 to 18,141.8 um2. The outline fixed at RTL freeze is kept (section 10.1). The synthesized
area fills 62.8 percent of its 28,894 um2 core, against 61.6 percent in release 1.3.

9.5 Clock Gates
---------------

The controller and the collars are clocked through one test clock gate in the controller. The
macros keep their own gates (section 7), whose enables now include the test's accesses. The gates
concerned are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Gate
     - Enable
     - Test enable
   * - Test clock gate (mbist_controller)
     - A START applied or refused in this cycle, BUSY, or the synchronized core reset asserted
     - scan_en
   * - History macro gate (sram_history)
     - ce_in, a read or write of the function or of the test
     - Tied low
   * - Reference macro gate (sram_reference)
     - Read window of the active bank, a test read, or a write of the function or of the test
     - Tied low
   * - Pin register gate (both wrappers)
     - A read in the cycle before, of the function or of the test
     - scan_en

The test logic is thus clocked only around a test and while the core reset is asserted. The reset
term is needed because every register of the test logic has a synchronous reset. Without it, a
collar whose select register comes up at 1 after power-up or after scan shift would keep it through
the whole core reset, with its clock stopped, and would hold its macro and rewrite a word in every
cycle (Bunburia-FTL Design Review, MB-1).

9.6 Timing
----------

The collar's select adds one gate level in front of every macro input, and the reference gate's
enable gains one term. Whether this fits without a pipeline stage was judged from the slack of every
macro input path at SS in the sign-off run of release 1.3 (R28), which the table below gives by path.

.. list-table::
   :header-rows: 1
   :widths: 74 26

   * - Macro input path
     - Slack at SS (ps)
   * - Reference macro gate enable, from the pilot port register through the bank select
     - +79.9
   * - Reference addr_in
     - +81.1
   * - Reference ce_in
     - +83.4
   * - Reference we_in
     - +214.2
   * - Reference wd_in
     - +264.3
   * - History ce_in
     - +270.2
   * - History wd_in
     - +308.3
   * - History addr_in
     - +332.2
   * - History we_in
     - +340.3

One LVT gate level takes about 33 ps at SS (section 11), and every path keeps 40 ps or more. The
select therefore stands directly in front of the macro pins, and the collar's command register
presents a test access in the cycle in which the function's port registers would present theirs.
The read data path is unchanged. rd_out still goes straight into the pin register, and the compare
takes the pin register's word in the next cycle. No multicycle or false path is added, and
no stage is added to the function.

9.7 Placement
-------------

The command bus runs from the controller to twelve collars on both macro rows, and each collar must
stay beside its macro's pins. Both are held by inclusive placement regions, created before global
placement from the memory test settings of flow/settings.tcl. The controller's region is 20 x 20 um,
centred on the core's centre line 74 um east of the core's west edge, between the macro rows and
east of the correlator lanes, which lie between 30 and 62 um. Each collar's region runs along its
macro's pin edge, 5 um into the channel, 20 um up the macro and 14 um out of the row toward the
centre line.

The positions that set the longest leg are given in the table below, in the block's coordinates
with the origin at the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Item
     - x (um)
     - y (um)
   * - Controller region
     - 65.1 to 85.1
     - 95.3 to 115.3
   * - Reference macro pin sides
     - 5.1 (bank 0), 16.4 (bank 1)
     - from 167.5 (upper row), up to 43.1 (lower row)
   * - History macro pin sides
     - 43.5, 51.5, 87.0, 95.0
     - as the reference macros

The largest distance lies between the far corner of the controller's region, (85.1, 95.3), and the
nearest point of the pin side of reference bank 0 in the upper row, (5.1, 167.5), and likewise in
the lower row. It is 80.0 um across and 72.2 um up or down, which is 107.8 um in a straight line
and 152.2 um along the routing grid. The command and fail legs run from register to
register with no logic between, so each leg has the whole cycle for about 150 um of wire.

9.8 Interlocks
--------------

A test must never meet the function. The rules that keep them apart are specified in Bunburia-FTL
Interface, sections 4.3, 4.5 and 6, and are summarized here. The ring accepts a START only with
ENABLE at 0 in its own copy, the configuration channel idle, the reference FIFO empty and no test
marked. The core applies it only when its own ENABLE is 0 and its datapath is idle, and otherwise
refuses it (Bunburia-FTL Design Review, MB-2). From the START until a later snapshot shows the test
ended, the ring refuses writes of CONTROL, BANK_SELECT, MBIST_CONTROL and REFERENCE, and a
configuration transfer or reference word that reaches the core waits for the end of the test. An
applied START clears the history qualification, so no word written by the test is ever correlated. A
core reset stops a test. The reference banks hold test data after a test, and they are reloaded in
the order that the interface gives (MB-3).

10 Floorplan and Clocking
=========================

10.1 Outline
------------

The core is a rectangle, 2 wide to 3 high, sized for 62 percent utilization of cell and macro area.
The first estimate is derived in the first table below. The outline is fixed at RTL freeze from the
synthesized area, as the second table gives. A later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Macro area (8 x 702.24 + 4 x 351.12 um2)
     - 7,022 um2
   * - Cell area (80,000 cells at about 0.13 um2)
     - about 10,400 um2
   * - Total placed area
     - about 17,400 um2
   * - Core area at 62 percent utilization
     - about 28,100 um2
   * - Core outline, W x 1.5 W
     - about 137 x 205 um

LANES takes the value from 2 to 8 whose placed design comes nearest the planned size. Each count was
synthesized and placed in an outline of its own (runs/, lane counts). Two lanes give 77,669
synthesized and 86,558 placed cells, the smallest of all counts and still above 80,000, because the
two rotators (7,100 cells each) and angle units (5,200 each) came out larger than the first estimate.
Counts from three to eight give 94,500 to 115,300 placed cells, since the operand buffer of the
shared path grows with the lane count. The RTL was frozen at LANES = 2, and the outline derived from
its netlist is given in the table below. It is whole sites (0.054 um) and an even number of rows
(0.27 um) chosen so that both mirrored macro rows have their pins on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard-cell area of the synthesized netlist (77,669 cells)
     - 10,838.4 um2
   * - Macro area
     - 7,022.4 um2
   * - Core area at 62 percent utilization
     - 28,807 um2
   * - Core outline (2,567 sites by 772 rows)
     - 138.62 x 208.44 um
   * - Die outline (1.08 um core margin)
     - 140.78 x 210.60 um
   * - Die area
     - 29,647.8 um2

10.2 Macro Placement
--------------------

Cell 0 occupies the upper half of the core and cell 1 the lower half, as mirror images about the
horizontal center line. The pilot pins run along the west edge, and pilot_input and the four joint
estimators form a band behind them, with one estimator per antenna near the center line, since each
antenna feeds one lane of each cell. The placement of each cell's macros is given in the table below.
The macro pins lie on M4 along one 42 um side.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Macros (per cell)
     - Count
     - Placement
   * - fakeram7_256x32
     - 2
     - At the cell's west corner against the north edge (cell 0) or south edge (cell 1), with pins
       facing the estimators
   * - fakeram_256x64
     - 4
     - Along the same edge east of the reference macros, in two facing pairs whose pins share a channel
       that holds the SRAM read registers and the two lanes' input registers

Along the edge, one cell's macros take 2 x 8.36 + 4 x 16.72 = 83.6 um of the 138.6 um core width,
and with the west margin, the two 8 um history channels and the gaps the row ends 110.6 um from the
core's west edge. The macros are 42 um tall, which leaves about 62 um of the 104.2 um half height
between them and the center line. At two lanes each cell has one lane, which reads all four of its
history macros in turn, so the lane's multipliers lie in that space below the two channels of its
cell. Antenna sum, rotator, accumulators, angle unit and loop filter form an eastern band for each
cell, with the output registers against its half of the east edge. The ring node and the south pins
lie in the 28 um gap east of the southern macro row.

10.3 Pins
---------

Pins are grouped by interface, and each interface has one die edge. The number of pins on each edge
is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Interfaces
     - Pins
     - Edge length
   * - West
     - pilot\_
     - 263
     - 205 um
   * - East
     - fe\_, eq\_
     - 174
     - 205 um
   * - South
     - ring_in\_, ring_out\_, scan\_, clocks and resets
     - 148
     - 137 um
   * - North
     - none
     - 0
     - 137 um

The densest edge is the west edge at about 0.78 um per pin, far above the minimum pitch, so the pin
count does not constrain the outline. No pin is placed on a reserved M7 track.

10.4 Routing Layers and Power
-----------------------------

Signals are routed on M1 to M7. Every third M7 track is reserved for the modem's sample buses
crossing above. The M7 tracks are numbered from 0 at the first track at or east of the core's west
edge, and numbered on in both directions over the whole die, die margins included. Every track
whose number is a multiple of 3 is reserved. A reserved track carries no wire, pin, power strap,
via landing or abstract obstruction of the block. M7 is vertical with a 64 nm pitch, so a 137 um
core has about 2,140 M7 tracks, of which about 714 are reserved, and the die margins add a few
more. Releases 1.0 to 1.5 reserved the tracks from the core's west edge only, which left the five
reserved tracks of the 1.08 um west margin obstructed in the abstract; release 1.6 reserves them.

M8 and M9 carry only the power grid, and the block's power pins are the M9 straps. The grid steps
down to the rails through stacked vias that land on unreserved M7 tracks only. Static IR drop must
stay within 3 percent of the supply per rail, which is 18.9 mV at 0.63 V on each of VDD and VSS. The
macros are taken at 2.0 mW for each 256x64 and 1.2 mW for each 256x32 macro, which is 8 x 2.0 + 4 x
1.2 = 20.8 mW, or 33 mA at 0.63 V. The cells are taken at the activity of the workload run. The block
is signed off as one level, so the whole limit applies to its own grid from the M9 pins down.

10.5 Clock Distribution
-----------------------

core_clk and ring_clk enter on the south edge. Each has its own tree, built to meet its targets at the
slow corner with a skew limit of 30 ps. The limit lies above the 18 to 27 ps that the balanced tree
reaches by itself and below the 33.9 ps by which a port register may lie from the mean arrival. At
25 ps the tree builder rebuilt the ungated leaves at half their fill whenever its first tree came
near the limit, which cost up to 175 buffers and 2.4 mW (run R24). Each SRAM's clock gate (section 7) drives the macro's clock pin alone and stands just
outside the macro's halo, beside the pin. The tree builder would balance the twelve gates as a tree
of their own, so their clock inputs are taken off before the tree is built and hung on the register
tree afterwards. Each gate is tried on the nearest tree nets within 60 um and stays on the one that
clocks the macro closest to the mean arrival of the registers that write and read it. The tree's
taps lie about a buffer's delay apart, so a macro that the best tap still clocks more than 4 ps
early gets a clock buffer of its own in front of its gate, of the size that brings it closest. A
macro that the best tap clocks more than 4 ps late has its taps tried again with the gate's SLVT
twin (ICGx5_ASAP7_75t_SL), of the same footprint and a shorter delay, which stays where it clocks
the macro closer to its registers. The gate is
upsized to ICGx5 in the layout, because ICGx1 would give about 140 ps of slew into the macro's 25 fF
pin at SS, and ICGx5 about 65 ps. The gate takes the place of the buffer that each SRAM had in
release 1.1, so no buffer stands between gate and macro.

The finish stage's SRAM clock report (``sram_clocks.rpt``) gives, for every macro, the arrival at
the gate and at the macro, the mean arrival of its registers, the gate's enable setup at SS and hold
at FF, and the read, write and input hold slack. ``make sram-clocks`` requires every macro's clock
within 12 ps of its registers and every slack met. On the final layout of release 1.2 the macro
clocks arrive within 6.3 ps of their registers at SS. The gates' enables keep at least 112 ps of
setup at SS and 75 ps of hold at FF, the read paths 365 ps of setup, the write paths 67 ps, and the
hold into the macros is met at FF by at least 15.4 ps.

Paths between the two clocks pass only through synchronizers or through data held stable by a handshake, and their data
delay is bounded to one core_clk period so that held data settles before its request is seen.

10.6 Power at the Workload
--------------------------

The power figure is the sign-off command's estimate on the final netlist and parasitics, at the
activity of the workload run (23,030 core_clk cycles), at SS. Release 1.2 must stay at or below
65 mW there, with every other figure of release 1.1 held. The table below splits the figure for
release 1.1 (run R19) and for release 1.2 (run R21). Macro rows hold the table's clock-pin, other and
leakage power, and the specified per-macro power is listed apart.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - 1.1 (mW)
     - 1.2 (mW)
     - Change (mW)
   * - Macros, clock pins and leakage
     - 49.25
     - 8.65
     - -40.60
   * - Macros, specified power (8 x 2.0 + 4 x 1.2)
     - 20.80
     - 20.80
     - 0
   * - Registers
     - 10.34
     - 8.72
     - -1.62
   * - Clock buffers and inverters
     - 5.45
     - 6.44
     - +0.99
   * - Clock gates
     - 1.31
     - 1.86
     - +0.55
   * - Combinational cells
     - 7.25
     - 6.98
     - -0.27
   * - Total
     - 94.40
     - 53.45
     - -40.95

A macro clocked in every cycle draws 2.69 pJ a cycle in the kit's model. With its clock gated, it
draws that energy only in the cycles in which it is accessed, so its expected power is its access
rate times 3.97 mW, plus its leakage and its specified power. ``make macro-power`` compares each
macro's row with that figure and refuses a macro more than 10 percent off, since a gate held open
would still leave the total under 65 mW (a history macro's gate held open adds 3.1 mW). In R21 every
macro lies within 0.5 percent of its figure.

The logic's largest share spent for no work was the 4,567 registers clocked in every cycle with no
gate, whose clock pins took 6.95 mW. Of them, the 1,344 registers of the per-antenna copy and the
joint estimator stages carry data only with a beat, and are now clocked through 17 gates in the RTL,
enabled by that beat. The registers without a gate fall to 3,215 and 4.44 mW. Gates that synthesis
infers for the same enables serve groups of eight registers and cost about half of what they save
(run R20). The largest groups left are the phase generator's FIFO (512 registers), whose enable is
late, and the pilot port register (256), whose enable would come from the pins.

The core_clk tree of release 1.2 had 657 buffers in nine levels, against 534 in eight in the trial
layout R20c with the same core_clk pin. The difference lay in the placement draw, not in the pins.
Placed with six seeds each, both floorplans gave from 505 to 723 buffers, and in seven of the twelve
draws the tree builder had rebuilt the ungated leaves at about half their fill to meet its 25 ps
skew limit. With the limit at 30 ps (section 10.5) the release 1.2 placement takes 482 buffers, and
the clock network 2.38 mW less (run R24). Release 1.3 must stay at or below 54.0 mW with its spares,
whose leakage is about 0.01 mW. Its layout gives 51.46 mW, of which the clock network takes 6.16 mW
against 8.31 mW in release 1.2, with 526 core_clk buffers (run R26). Release 1.4 must stay at or
below 52.5 mW with the memory test logic, which is clocked only during a test and adds the collars'
selects to the macro inputs. Its layout gives 51.83 mW, of which the clock network takes 6.37 mW,
with 584 core_clk buffers (run R32). No test runs in the workload run (section 9.3).

10.7 Spare Cells and Revision Ties
----------------------------------

The layout holds spare cells so that a functional fix after tape-out changes only metal and via
masks. They are grouped in clusters, each sized for one fix of the kind this design is likely to
need, as the table below shows. Every cell is an LVT x1 cell of the kit, every input is tied low,
and every output is left open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - NAND2x1, NOR2x1
     - 2 each
     - Terms of a changed compare or decode
   * - INVx1
     - 2
     - Polarity, and the hold loop of a sticky bit
   * - AOI22x1, OAI22x1
     - 1 each
     - An extra enable or clear term
   * - XOR2x1
     - 2
     - A changed compare of two bits
   * - BUFx2
     - 1
     - A long wire to a changed net
   * - SDFHx1
     - 2
     - A sticky error bit and its capture stage, as scan flops
   * - ICGx1
     - 1
     - A gated register group
   * - TIELOx1
     - 2
     - Holds the cluster's 34 inputs, at most 24 on one net

A cluster covers 2.23 um2. The clusters stand on a staggered grid of 17.5 um pitch, whose farthest
point lies 0.625 x 17.5 = 10.9 um from a grid point. Grid points over a macro or its halo are left
out, so clusters are added where a site still lies more than 20 um from every spare cell, and one
more cluster stands over each of the units where a fix is most likely: the symbol control, the two
loop filters and the ring node. The final layout has 69 clusters on the grid, 4 over those units and
7 for reach, 1,280 cells and 178.5 um2, which is 1.37 percent of the standard-cell area. No site
lies farther than 17.8 um from a spare cell. The pitch is set by the share rather than by the
reach. A grid of 28 um pitch would reach the open core with about 30 clusters, near 0.5 percent of
the area, and leave fewer spare cells within reach of any one fix.

The spares are created after global placement and the scan stitch, on legal sites in the row's
orientation, and placed fixed, so that detailed placement legalizes the logic around them. No spare
cell is marked dont_touch, because a dont_touch flop stops the clock tree builder. The clusters'
tie nets are held, since repair otherwise gives each tied input a movable tie of its own. The spare
flops are scan flops with D, SI, SE and CLK tied low, so a fix that uses one can splice it into the
nearest chain. The clock tree stage counts the spare flops among each tree's sinks and stops on any,
and the layout check refuses every flop outside a chain but the synchronizers and unused spares.

The low half of the ID register, the release, comes from 16 pairs of tie cells, one TIEHI and one
TIELO a bit, behind the revision_ties wrapper. Each bit's net is on one tie of its pair, and the
other tie drives nothing. Synthesis keeps all 32 ties and the 16 nets, and the read mux takes the
nets as signals. The layout places each pair side by side, fixed, beside the cell that reads its
bit, and holds the 16 nets as they are, because repair folded three of them into their readers.
The value is the constant RELEASE of rtl/release_pkg.sv, the only place in the RTL that holds it.

10.8 Metal-Only Changes
-----------------------

A metal revision is made on the routed database of the release by the stage flow/eco_metal.tcl. It
reads the final DEF and a change list from eco/, which moves pins from net to net (a revision bit to
the other tie of its pair, or a spare's inputs from its tie to the logic), and moves, resizes, adds
and removes no cell. Every other net is made special, with its wires and vias as special wiring,
so that the router can neither move nor rip them up. The changed nets alone are routed, on M2 to
M4, and their wiring is spliced into the release's DEF. The stage refuses a changed net whose old
wiring reaches above M4, since removing it would change a mask that must stay. The RTL and bench
side of the change is a patch in eco/, applied by make to a copy of the sources, which is also
synthesized as the equivalence reference.

The change has a sign-off configuration of its own, with the same limits. Its [frozen] table
starts from the release layout, keeps the base layers, pins and outline, and holds V0 and every
layer from V4 up, so the change may touch only M1 to M4 and V1 to V3. Revision 1 of release 1.3
moved ID bit 0 from its TIELO to its TIEHI (run R27), and revision 1 of release 1.4 does the same
on the release 1.4 layout (run R33).

11 Timing Budgets
=================

Every figure holds at SS (0.63 V, 100 C) with 5 percent OCV, and hold also at FF. Setup uncertainty
is 20 ps and hold uncertainty 8 ps in both modes. The register-to-register budget of a core_clk
stage is derived in the table below, with the scan flop's figures taken from the kit's SS LVT tables
at moderate slew and load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 678
   * - Setup uncertainty
     - -20
   * - Clock-to-q of the launching flop
     - about -65
   * - Setup of the capturing flop
     - about -35
   * - OCV, 5 percent of the launch path (about 595 ps)
     - about -30
   * - Logic and wire
     - about 530

At about 33 ps per LVT gate at SS this buys 16 gates with no wire, so the stage rule is about 15 LVT
gate levels, which leaves roughly 35 ps for wire. Every stage of the latency table is planned to that
rule. SLVT cells are allowed where the rule cannot be met, up to 28 percent of all cells, and LVT is
unrestricted.

The port delays count from the mean clock arrival at the registers. Every port is driven from or
captured by a flop next to its pin. pilot_tvalid, pilot_tlast, pilot_tuser[3] and the ring_in\_
ports also pass logic to the pilot_tready and ring_out\_ flops, and for them the time left inside
the block also covers that logic. The budgets left inside the block are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 34

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Left inside the block
   * - pilot\_
     - func
     - 270 ps
     - 270 ps (pilot_tready)
     - about 370 ps for wire and setup at the west-edge input register
   * - fe\_
     - func
     -
     - 370 ps
     - about 290 ps for clock-to-q and wire from the east-edge register
   * - eq\_
     - func
     -
     - 305 ps
     - about 350 ps for clock-to-q and wire from the east-edge register
   * - ring_in\_, ring_out\_
     - func
     - 2.5 ns
     - 2.5 ns
     - about 2.5 ns of a 5 ns period

At the input, 678 - 270 - 20 = 388 ps remain, and OCV on that path takes about 20 ps, which leaves
about 370 ps. At the outputs, 678 - 370 - 20 = 288 ps and 678 - 305 - 20 = 353 ps remain. After a
clock-to-q of about 65 ps, the fe\_ registers keep about 220 ps for the wire to the pin, which is why
they stand against the east edge.

12 Risks
========

Four risks from the requirements and one of the memory test shape the plan, and each is answered as
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - Eight lanes converging on two per-cell sums
     - One register stage at the lane outputs and one inside antenna_sum, each placed by its cell's
       eastern band
   * - The 256-bit bus fanning into the estimators
     - Registered at the west edge, then copied once per antenna before the estimator
   * - History SRAM reads, 218 ps plus wire
     - Read data registered at the macro pins, and the lane registers in the macro channel
   * - Congestion over the multipliers with a third of M7 reserved
     - Multipliers spread between the macro rows below 65 percent local density, checked on the
       congestion map at global route
   * - Memory test access in front of the macro pins
     - The collar's select only on macro input paths that keep 40 ps or more at SS, the read data
       path unchanged, and each collar held at its macro's pins by a placement region (sections 9.6
       and 9.7)

13 Sign-off
===========

The block is one level, bunburia_ftl, signed off flat, so flat timing is the sign-off timing itself.
Its limits are in ``signoff/bunburia_ftl.limits.toml``. Three of them are figures printed by the
testbench, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Limit
   * - symbol_cycles
     - Cycles from the acceptance of a 273-RB symbol's first beat to the acceptance of its last beat,
       both included, in the workload run
     - times lanes, at most 3287
   * - lanes
     - LANES of the build, printed beside symbol_cycles
     - 2 to 8
   * - loop_latency_cycles
     - The largest loop latency of section 5 over the evaluations of a run, in every run, at every
       lane count
     - at most 40

The hand-off includes a loop report, which lists every single-cycle loop path (the phase
accumulators and the correlation accumulators) with its logic depth, Vt and slack at both corners.

14 Eight-Lane Derivative
========================

The derivative bunburia_ftl8 is the block built at LANES = 8, for an integration that needs the
full pilot rate. It takes a 273-RB symbol in 410 cycles, a quarter of the block's 1,637, with the
same ports, registers, interlocks, memory test, clocks, modes, constraints and port budgets. The
block stays as released in 1.4, and both can sit in one library because every view of the
derivative carries its own cell name.

14.1 Top and Identity
---------------------

The derivative's top is the block's top renamed, with LANES = 8 as its default. It is generated by
``scripts/derive_top.py`` from ``rtl/bunburia_ftl.sv``, and the build checks that the committed copy
is the one derived from the current source. Every unit below the top is shared, so every
hierarchical name that the constraints, the crossings, the assertions and the layout scripts use is
the same in both designs. The testbench top is derived in the same way and sets the lane count that
the top under test must have.

Software tells the two apart by STATUS.EXTRA_LANES (Bunburia-FTL Interface, section 4.2), which reads
LANES - 2. The field is a constant in the ring node's read select, so in the block it reads 0 there,
as STATUS[11:8] always has, and the block's synthesized netlist and final DEF stay those of release
1.4 byte for byte. ID is the same in both designs.

14.2 Size
---------

The first synthesis of the derivative is compared with the estimate in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Estimate
     - Derivative
   * - Synthesized cells
     - about 97,700
     - 96,168
   * - Registers
     -
     - 15,404
   * - Standard-cell area of the synthesized netlist
     - about 13,430 um2
     - 13,406.2 um2
   * - Placed cells, spares included (final layout)
     - about 110,000
     - 108,651

The correlator grows by 15,797 cells with the eight lanes, and the rest of the design changes by
50 cells. The sign-off command counts 95,472 cells, under the 105,000 at which a growth would be
looked for and the 113,000 that a whole run fits in memory on this machine with four jobs. Its
whole run (R37) took 40 minutes, with the machine's used memory at most 21.8 GB.

14.3 Outline
------------

The outline follows the rule of section 10.1 from the derivative's own synthesized netlist, as the
table below derives it. It was fixed at the derivative's RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard-cell area of the synthesized netlist (96,168 cells)
     - 13,406.2 um2
   * - Macro area
     - 7,022.4 um2
   * - Core area at 62 percent utilization
     - 32,949 um2
   * - Core outline (2,745 sites by 820 rows)
     - 148.23 x 221.40 um
   * - Die outline (1.08 um core margin)
     - 150.39 x 223.56 um
   * - Die area
     - 33,621.2 um2

The row count is the nearest even count at which both mirrored macro rows have their pins on M4
tracks, as in the block.

14.4 Floorplan
--------------

The macros take the block's places, measured from the core's west, north and south edges, so each
row ends 111.7 um from the die's west edge and leaves 36.5 um east of it, and 68.7 um lie between
each row and the center line. At eight lanes each lane serves one cell and one antenna: lane j takes
cell j / 4 and antenna j mod 4, and reads history macro (j / 4, j mod 4) through the read registers
in that macro's channel. The placer puts each lane between its channel and its antenna's joint
estimator, as the table below shows for the final layout. No region holds the lanes, since placed
timing met without one.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Lane registers, center (um)
     - Channel of its history macro (um)
     - Joint estimator, center (um)
   * - 0 (cell 0, antenna 0)
     - 51.9, 129.1
     - 47.5, 201
     - 18.4, 91.8
   * - 1 (cell 0, antenna 1)
     - 47.1, 147.1
     - 47.5, 201
     - 20.0, 130.8
   * - 2 (cell 0, antenna 2)
     - 63.4, 156.8
     - 91.0, 201
     - 19.6, 153.2
   * - 3 (cell 0, antenna 3)
     - 80.4, 141.6
     - 91.0, 201
     - 31.3, 110.8
   * - 4 (cell 1, antenna 0)
     - 20.8, 69.7
     - 47.5, 22
     - 18.4, 91.8
   * - 5 (cell 1, antenna 1)
     - 41.5, 81.5
     - 47.5, 22
     - 20.0, 130.8
   * - 6 (cell 1, antenna 2)
     - 62.1, 99.7
     - 91.0, 22
     - 19.6, 153.2
   * - 7 (cell 1, antenna 3)
     - 61.5, 68.2
     - 91.0, 22
     - 31.3, 110.8

The other bands are those of the block. The pilot input and the estimators lie on the west, each
cell's rotator, angle unit and loop filter in its eastern band with the output registers against
its half of the east edge, and the ring node with the south pins east of the southern macro row.
The memory-test controller's region is centered 96 um from the core's west edge on the center
line, east of the lanes, whose register centers lie within 81 um of the die's west edge. Each collar's region holds it at its macro's pins
as in section 9.7.

The pins have the block's names and sides, placed by the same rules over the longer edges: 263
pilot pins on the west edge (0.85 um per pin), 174 fe\_ and eq\_ pins on the east edge and 148 on
the south edge, none on the north edge. The power grid, the layers, the reserved M7 tracks, the
SRAM clock gating and the core_clk tree's skew limit of 30 ps are those of the block. Spare
clusters follow the block's rule (1 to 2 percent of the standard-cell area, every site within
20 um), and the scan chains are rebalanced to 762 or 763 flops on chains 0 to 18 in core_clk, with
chain 19 (887 flops) in ring_clk.

14.5 Eight-Lane Paths
---------------------

Three paths are live only from five lanes on, and each is held to the stage rule of section 11.
Their worst setup slack at SS in the derivative's first whole sign-off run (R36) is given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Endpoints
     - Setup slack at SS
   * - Antenna sum, four products of a cell in one cycle
     - Carry-save stage of each cell's sum, then its final add and saturation
     - +392 ps, then +43.7 ps
   * - Evaluation bypass (review case V-2)
     - Into the bypass register, and from it through the output select to the fe\_ and eq\_
       registers
     - +315.7 ps, then +181.9 ps
   * - First beat that cuts a symbol short, accepted unseen
     - pilot_tready from pilot_tvalid (270 ps input budget), and the framing registers of the
       symbol control
     - +51.8 ps, +57.7 ps

Placed timing at SS, with scan flops, clock gates, 5 percent OCV and 20 ps of uncertainty, met by
17.4 ps before the clock tree, against a bar of -34 ps (5 percent of the period). No path needed an
RTL change, so the RTL that was frozen is the block's.

14.6 RTL Freeze
---------------

The derivative's RTL was frozen at LANES = 8 on the sources of release 1.4 with STATUS.EXTRA_LANES,
and its outline (section 14.3) was fixed from that netlist. A later RTL change needs a reason from a
report, a review or a failing test, recorded in runs/. A fix of an eight-lane path must stay in
logic that depends on LANES, and any change to shared logic makes the block a new release with its
own ID and sign-off.
