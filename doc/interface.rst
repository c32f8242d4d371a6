======================
Bunburia-FTL Interface
======================

1 Ports
=======

The block ``bunburia_ftl`` has four functional interfaces, each with one prefix and one die edge, plus
scan, clocks and resets. Every output port is driven directly by a flop. Every input except the
clocks, the resets and the scan ports is captured by a flop at its pin, and pilot_tvalid,
pilot_tlast, pilot_tuser[3] and the ring_in\_ ports also pass logic to the pilot_tready and
ring_out\_ flops. The block's parameters are listed in the table below.

The derivative ``bunburia_ftl8`` is the same design built at LANES = 8, in an outline of its own
(Bunburia-FTL Plan, section 14). Its ports, registers, interlocks, memory test, clocks and modes are
those of the block, and everything in this document holds for both unless a value of LANES is named.
Software tells the two apart by STATUS.EXTRA_LANES (section 4.2).

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Parameter
     - Default
     - Range
     - Description
   * - LANES
     - 2 (8 in bunburia_ftl8)
     - 2 to 8
     - Correlator lanes, which set the throughput
   * - SCAN_CHAINS
     - 20
     - 20
     - Scan chains, 0 to 18 in core_clk and 19 in ring_clk
   * - NODE_ID
     - 0xB
     - 0x0 to 0xF
     - Ring node number, matched against ring_in_addr[15:12]

1.1 Clocks and Resets
---------------------

Clocks and resets enter on the south edge. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1474.56 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ring_clk
     - in
     - 1
     -
     - Register ring clock, 200 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring domain reset, active low

1.2 Pilot Stream
----------------

The pilot stream is an AXI4-Stream slave on the west edge. Its ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - pilot_tdata
     - in
     - 256
     - core_clk
     - One pilot pair for four antennas
   * - pilot_tvalid
     - in
     - 1
     - core_clk
     - Beat valid
   * - pilot_tready
     - out
     - 1
     - core_clk
     - Beat accepted when tvalid and tready are both 1
   * - pilot_tlast
     - in
     - 1
     - core_clk
     - Last beat of a symbol
   * - pilot_tuser
     - in
     - 4
     - core_clk
     - First beat, absent element and reference slot (section 2.1)

1.3 Front-End Words
-------------------

The front-end words leave on the east edge. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - fe_update
     - out
     - 1
     - core_clk
     - One-cycle pulse, both cells' words are new
   * - fe_c0_freq
     - out
     - 24
     - core_clk
     - Frequency word F of cell 0
   * - fe_c0_time
     - out
     - 24
     - core_clk
     - Timing word T of cell 0
   * - fe_c1_freq
     - out
     - 24
     - core_clk
     - Frequency word F of cell 1
   * - fe_c1_time
     - out
     - 24
     - core_clk
     - Timing word T of cell 1

1.4 Equalizer Status
--------------------

The equalizer status also leaves on the east edge. Its ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - eq_valid
     - out
     - 1
     - core_clk
     - One-cycle pulse, in the same cycle as fe_update
   * - eq_c0_freq_error
     - out
     - 16
     - core_clk
     - Frequency error e_f of cell 0 (signed angle)
   * - eq_c0_time_error
     - out
     - 16
     - core_clk
     - Timing error e_t of cell 0 (signed angle)
   * - eq_c0_level
     - out
     - 6
     - core_clk
     - Level of the Doppler vector of cell 0
   * - eq_c1_freq_error
     - out
     - 16
     - core_clk
     - Frequency error e_f of cell 1
   * - eq_c1_time_error
     - out
     - 16
     - core_clk
     - Timing error e_t of cell 1
   * - eq_c1_level
     - out
     - 6
     - core_clk
     - Level of the Doppler vector of cell 1

1.5 Register Ring
-----------------

The register ring enters and leaves on the south edge. Its ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - Flit valid
   * - ring_in_write
     - in
     - 1
     - ring_clk
     - 1 for a write, 0 for a read
   * - ring_in_ack
     - in
     - 1
     - ring_clk
     - Flit already answered by a node
   * - ring_in_addr
     - in
     - 16
     - ring_clk
     - Node in [15:12], register index in [11:0]
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - Write data, or the data of a read on its way back
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - Flit valid, one ring_clk cycle after ring_in
   * - ring_out_write
     - out
     - 1
     - ring_clk
     - As ring_in_write
   * - ring_out_ack
     - out
     - 1
     - ring_clk
     - Set when this node accepts the flit
   * - ring_out_addr
     - out
     - 16
     - ring_clk
     - As ring_in_addr
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - Read value of an accepted read, else as ring_in_data

1.6 Scan
--------

The scan ports are on the south edge. They are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 14 50

   * - Name
     - Direction
     - Width
     - Clock
     - Description
   * - scan_en
     - in
     - 1
     - both
     - Shift enable, also the test enable of every clock gate but the SRAM macro gates, 0 in func
   * - scan_mode
     - in
     - 1
     - static
     - Bypasses the reset synchronizers, 0 in func
   * - scan_in
     - in
     - SCAN_CHAINS
     - per chain
     - Chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     - per chain
     - Chain outputs

2 Pilot Stream
==============

2.1 Beat Format
---------------

Beat b of a symbol (counted from 0) carries pair p = b, which holds the elements k = 2b (e = 0) and
k = 2b + 1 (e = 1) of every antenna. Element e of antenna a lies in ``pilot_tdata[64a+32e +: 32]``,
with I in bits [15:0] and Q in bits [31:16] of that slice, both Q1.15. The fields of pilot_tuser are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Name
     - Meaning
   * - [3]
     - first
     - First beat of a symbol
   * - [2]
     - absent
     - On the last beat, the second element is absent and the pair is dropped. Ignored on other beats.
   * - [1:0]
     - slot
     - On the first beat, the reference slot s of the symbol. Ignored on other beats.

2.2 Symbols
-----------

A symbol runs from a first beat to the next last beat (pilot_tlast = 1), and a beat that is both
first and last is a legal one-beat symbol. A symbol has at most 512 beats, which is the capacity of
the history (256 words of 2 pairs) and of a reference slot (1,024 elements). A well-formed symbol that
is not first of a burst in its slot is evaluated once, and a first-of-burst symbol is stored in the
history only.

A symbol whose last pair has its second element absent is well formed. The pair is not present, so
it is invalid for all antennas and both cells. It is stored with its valid bit at 0 and is never
counted.

2.3 Malformed Symbols
---------------------

The three kinds of malformed input are listed in the table below. A malformed symbol of kind
(a) or (c) updates no word and no loop state, gives no fe_update pulse and clears the history
qualification, so the next symbol correlates nothing. Its beats may already have been written to the
history.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Kind
     - Case
     - Handling
     - COUNTS.MALFORMED
   * - \(a)
     - A symbol cut short by a new first beat
     - The old symbol is malformed, the new beat starts a new symbol normally
     - once per symbol
   * - \(b)
     - Beats outside a symbol (after a last beat, or after a core reset, before a first beat)
     - Accepted and discarded, with no other effect
     - once per maximal run of such beats
   * - \(c)
     - A symbol longer than 512 beats
     - Beats from 513 on are discarded, and the symbol is malformed at its last beat
     - once per symbol

2.4 Ready
---------

pilot_tready is 0 whenever the core domain is in reset, the core copy of the configuration is not
complete, or CONTROL.ENABLE is 0 in the core copy. Clearing ENABLE stops the stream at a beat
boundary, and the symbol in progress continues when ENABLE is set again. pilot_tready can also be 0
for three internal reasons, and the stream then waits without loss:

* A first beat is held until no earlier evaluation is in flight and the new loop words are ready
  for it (Bunburia-FTL Plan, section 4.7). A first beat that arrives inside a symbol and cuts it
  short is held on the pins in the same way whenever it is seen waiting there.
* A history read of a word whose write is still pending holds the datapath until the write is done.
* With LANES below 8, beats are paced by the free product slots of the lanes. Below five lanes
  every beat waits on the pins for at least one cycle, pilot_tready is 0 while the pins are idle,
  and a last beat (pilot_tlast = 1) is accepted only when the beats ahead of it have been issued to
  the lanes, so that its loop latency stays within 40 cycles. After a first beat accepted inside a
  symbol, the next beat is seen on the pins before it is accepted.

At LANES = 8 no beat of a symbol after its first is held, unless its first beat cut another symbol
short, in which case the beats behind it wait while it waits for its start (Bunburia-FTL Plan,
section 5, which also specifies the throughput). From five lanes on, a first beat that cuts a symbol
short can be accepted before it is seen. Its symbol counts no pair (section 2.3), so its evaluation
bypasses the angle units and still gives its pulse within 40 cycles (section 3). At every value of
LANES, a 410-beat symbol that follows a last beat and is offered with pilot_tvalid held at 1 takes
at most 3287 / LANES cycles from the acceptance of its first beat to the acceptance of its last,
both included.

The pace of each build for a 273-RB symbol is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Build
     - LANES
     - Cycles per 410-beat symbol
     - Beats taken per cycle
   * - bunburia_ftl
     - 2
     - 1,637
     - 0.25
   * - bunburia_ftl8
     - 8
     - 410
     - 1

3 Front-End and Equalizer Outputs
=================================

Every evaluation gives one pulse of fe_update and eq_valid, both in the same cycle and one cycle
long. The pulse comes at most 40 core_clk cycles after the acceptance of the symbol's last beat, at
every value of LANES (the loop latency of Bunburia-FTL Plan, section 5). The values on the fe\_ and
eq\_ ports in that cycle are given in the table below for cell X (0 or 1). The ports hold their values
between pulses and are 0 after a core reset. A malformed or first-of-burst symbol gives no pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Value when the loop ran
     - Value when the loop did not run
   * - fe_cX_freq
     - New F
     - Unchanged F
   * - fe_cX_time
     - New T
     - Unchanged T
   * - eq_cX_freq_error
     - e_f
     - 0
   * - eq_cX_time_error
     - e_t
     - 0
   * - eq_cX_level
     - level of D
     - level of D (0 when no pair counted)

The frequency loop of a cell runs when at least one pair counted, and the timing loop when pairs
counted on both sides of SPLIT (Bunburia-FTL Plan, section 4.6). A symbol in which no pair counted
still pulses fe_update and eq_valid, with every word unchanged and every error and level 0.

4 Register Ring
===============

4.1 Flits
---------

The ring carries one flit per ring_clk cycle. ring_out_* is ring_in_* registered by one ring_clk
stage, changed only when this node answers. The node answers a flit when
``ring_in_valid && ring_in_addr[15:12] == NODE_ID && !ring_in_ack``, and the register index is
ring_in_addr[11:0] (word addresses). The outcomes are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flit
     - ring_out_* in the next cycle
   * - Accepted write
     - ring_out_ack = 1, data unchanged, the register is written
   * - Accepted read
     - ring_out_ack = 1, ring_out_data = register value
   * - Refused access, another node, ack already 1, or valid 0
     - Unchanged

ring_out_valid is 0 while the ring domain's synchronized reset is asserted, so flits sent then are
dropped.

4.2 Register Map
----------------

The registers are listed in the table below, where s is the reference slot (0 to 3). Unlisted
indexes are never acknowledged. Unused bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 32

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x42461700
     - Block identity and release
   * - 0x001
     - CONTROL
     - RW
     - 0x00000000
     - Enable
   * - 0x002
     - BANK_SELECT
     - RW
     - 0x00000000
     - Requested reference bank of each cell
   * - 0x003
     - STATUS
     - snapshot
     - from the core
     - Bank state and core configuration state
   * - 0x004
     - ERROR
     - RW1C
     - 0x00000000
     - Sticky error bits
   * - 0x005
     - COUNTS
     - snapshot
     - from the core
     - Evaluations and malformed symbols
   * - 0x006
     - MBIST_CONTROL
     - RW
     - 0x00000000
     - Memory test start and EXPECT_FAIL
   * - 0x007
     - MBIST_STATUS
     - snapshot
     - from the core
     - Memory test state, fail bits and cycle count
   * - 0x008
     - C0_FREQ
     - snapshot
     - from the core
     - F of cell 0
   * - 0x009
     - C0_TIME
     - snapshot
     - from the core
     - T of cell 0
   * - 0x00A
     - C1_FREQ
     - snapshot
     - from the core
     - F of cell 1
   * - 0x00B
     - C1_TIME
     - snapshot
     - from the core
     - T of cell 1
   * - 0x00C
     - MBIST_FAIL
     - snapshot
     - from the core
     - First failing read of the memory test
   * - 0x010 + 4s
     - SLOT_DISTANCE(s)
     - RW
     - 0x00000000
     - Distance and first-of-burst flag
   * - 0x011 + 4s
     - SLOT_FREQ_GAIN(s)
     - RW
     - 0x00000000
     - Frequency loop gains
   * - 0x012 + 4s
     - SLOT_TIME_GAIN(s)
     - RW
     - 0x00000000
     - Timing loop gains
   * - 0x013 + 4s
     - SLOT_GEOMETRY(s)
     - RW
     - 0x00000000
     - Carrier offset, split and spacing
   * - 0x400 to 0x7FF
     - REFERENCE
     - WO
     -
     - Reference words

ID[15:0] gives the release, so software can tell which behaviour the block has. Releases 1.0 to 1.2
read 0x42460001, which the release encoding never gives, since its major number is at least 1.
Release 1.3 reads 0x42461300, and release 1.4, which adds the memory test, reads 0x42461400.
Release 1.5 changes no behaviour and adds the derivative, so the block and bunburia_ftl8 both read
0x42461400, and STATUS.EXTRA_LANES tells them apart. Release 1.6 respins both designs with new
reserved tracks in the die margins and changes no behaviour, and both read 0x42461600. Release 1.7
refuses every reference write after a core reset until the replayed selection is confirmed
(section 4.4), and both designs read 0x42461700. A metal
revision changes only METAL, so release 1.3 after its first metal-only fix reads 0x42461301. Each
ID[15:0] bit is driven by one of a pair of tie cells, and a metal revision moves the bit's net to
the other cell of its pair (Bunburia-FTL Integration Notes, section 11).

STATUS.EXTRA_LANES reads 0 in the block, as STATUS[11:8] always has, so software written for the
block reads the same values there. It is not part of the core's snapshot and is valid from the
first read after a ring reset.

RW registers read back the ring copy. Snapshot registers hold the value of the latest status
snapshot returned from the core, and they cannot be written. The one exception is MBIST_STATUS.BUSY,
which also reads 1 while the ring marks a test (section 4.5). Writes to ID and to snapshot registers,
and reads of REFERENCE, are not acknowledged. ERROR bits are cleared by writing 1 to them.

The fields are given in the table below. Signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 44

   * - Register
     - Bits
     - Field
     - Description
   * - ID
     - [31:16]
     - BLOCK
     - 0x4246 in every release
   * - ID
     - [15:12]
     - MAJOR
     - Release major number (1)
   * - ID
     - [11:8]
     - MINOR
     - Release minor number (4 in releases 1.4 and 1.5, 6 in release 1.6, 7 in release 1.7)
   * - ID
     - [7:0]
     - METAL
     - Metal revision of the release, 0 for the base layers' first tape-out
   * - CONTROL
     - [0]
     - ENABLE
     - Take pilot beats
   * - BANK_SELECT
     - [0]
     - C0 bank
     - Bank requested for cell 0
   * - BANK_SELECT
     - [1]
     - C1 bank
     - Bank requested for cell 1
   * - STATUS
     - [0]
     - C0_ACTIVE
     - Bank in use for cell 0
   * - STATUS
     - [1]
     - C0_PENDING
     - Cell 0 swaps at the next first beat
   * - STATUS
     - [2]
     - C1_ACTIVE
     - Bank in use for cell 1
   * - STATUS
     - [3]
     - C1_PENDING
     - Cell 1 swaps at the next first beat
   * - STATUS
     - [4]
     - CORE_CONFIG_VALID
     - The core copy is complete
   * - STATUS
     - [11:8]
     - EXTRA_LANES
     - LANES - 2, a constant of the build: 0 in bunburia_ftl, 6 in bunburia_ftl8
   * - ERROR
     - [0]
     - REF_REFUSED
     - A reference write was refused because its bank was active or pending
   * - ERROR
     - [1]
     - CONFIG_LOST
     - Both copies of the configuration were lost and the defaults were loaded
   * - COUNTS
     - [15:0]
     - evaluations
     - Evaluations, counted at the fe_update pulse, mod 2^16, cleared by a core reset
   * - COUNTS
     - [31:16]
     - malformed
     - Malformed symbols and runs of section 2.3, counted at the beat that makes them malformed, so
       a run or symbol can be counted before the evaluation of a symbol ahead of it. Mod 2^16,
       cleared by a core reset.
   * - C0_FREQ to C1_TIME
     - [31:0]
     - word
     - The 24-bit word, sign-extended to 32 bits
   * - SLOT_DISTANCE(s)
     - [15:0]
     - DISTANCE
     - Samples to the previous pilot symbol, unsigned
   * - SLOT_DISTANCE(s)
     - [31]
     - FIRST_OF_BURST
     - The symbol is stored but not evaluated
   * - SLOT_FREQ_GAIN(s)
     - [15:0]
     - FREQ_KP
     - Proportional gain, unsigned
   * - SLOT_FREQ_GAIN(s)
     - [31:16]
     - FREQ_KI
     - Integral gain, unsigned
   * - SLOT_TIME_GAIN(s)
     - [15:0]
     - TIME_KP
     - Proportional gain, unsigned
   * - SLOT_TIME_GAIN(s)
     - [31:16]
     - TIME_KI
     - Integral gain, unsigned
   * - SLOT_GEOMETRY(s)
     - [9:0]
     - CARRIER_OFFSET
     - Position of the first pair relative to the carrier, in pairs, signed (-205 for a 273-RB
       symbol centred on the carrier)
   * - SLOT_GEOMETRY(s)
     - [25:16]
     - SPLIT
     - First pair of the upper half, unsigned
   * - SLOT_GEOMETRY(s)
     - [31:28]
     - SPACING
     - Subcarriers per pair, unsigned
   * - REFERENCE
     - [31:0]
     - symbols
     - Sixteen QPSK symbols, element j of the word in bits [2j+1:2j]

The fields of MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL are given in section 4.5. The index of a
REFERENCE write selects the cell in bit 9, the bank in bit 8 and the word in bits [7:0]. Word
``s*64 + (k >> 4)`` of a bank holds element k of slot s. Bit 0 of a symbol set means I = -1, and bit
1 set means Q = -1.

4.3 Acceptance Rules
--------------------

An access is acknowledged only when the rule of the table below holds. Otherwise it passes unchanged,
and software retries it. Only the refusal of a reference write because of its bank sets an error bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Accepted when
   * - Read of ID, read or write of ERROR
     - The ring domain is out of reset
   * - Read of an RW register
     - ring_copy_valid
   * - Read of a snapshot register
     - ring_copy_valid, the core domain is out of reset, and a snapshot taken since the core's last
       reset has returned
   * - Write of SLOT_*
     - ring_copy_valid, the core domain is out of reset with its copy complete, and the configuration
       channel is idle (no transfer or replay in flight)
   * - Write of CONTROL
     - As for SLOT_*, and no test is marked (section 4.5)
   * - Write of BANK_SELECT
     - As for CONTROL, and the reference FIFO is empty as seen by the ring
   * - Write of MBIST_CONTROL
     - As for BANK_SELECT, and ENABLE is 0 in the ring copy
   * - Write of REFERENCE (cell c, bank b)
     - ring_copy_valid, the core domain is out of reset, no test is marked, the bank selection is
       confirmed (section 4.4), the reference FIFO is not full, and bank b is idle in the ring's
       snapshot view (b differs from ACTIVE_c and PENDING_c is 0)

A reference write refused only because bank b is active or pending in the ring's snapshot view sets
ERROR.REF_REFUSED. A reference write refused for any other reason (a marked test, unconfirmed
selection, FIFO full, reset, invalid copy) sets nothing. REF_REFUSED and CONFIG_LOST are sticky.
They are cleared only by a write of 1 or by a ring reset.

At the clock frequencies of section 1.1 and outside a memory test, a configuration transfer keeps
the channel busy for at most 2 ring_clk cycles after the edge that acknowledged it, a snapshot
register shows the core's state of at most 6 ring_clk cycles before the read, and an accepted
reference word is gone from the FIFO, as the ring sees it, within 2 ring_clk cycles. The reload
after a ring reset returns by edge 9 of section 5.1, the first edge at which RW registers are
answered, and the replay after a core reset commits within 64 ring_clk cycles of the reset's
release.

4.4 Reference Banks
-------------------

Each cell has two banks, and the core copy decides which one is active. A BANK_SELECT value b for
cell c makes ``PENDING_c = (b != ACTIVE_c)`` in the core. Each time a first beat is taken into the
datapath, every pending cell swaps ACTIVE_c and clears PENDING_c. During a replay, a replayed
BANK_SELECT sets ACTIVE_c = b directly and leaves PENDING_c at 0. The estimator reads the bank that
is active in the cycle of the read.

Accepted reference words cross to the core through an asynchronous FIFO of depth 4 and are written
into the named bank. After a reset of either domain and after a BANK_SELECT write, the selection is
unconfirmed until a snapshot requested after the core applied the selection (by the reload, the
replay or the write), at a time when no configuration transfer is in flight, has returned to the
ring. To load a bank, software writes the references into the idle bank, then
writes BANK_SELECT, then polls STATUS until ACTIVE_c shows the new bank and PENDING_c is 0, which
happens at the next first beat.

4.5 Memory Test
---------------

The block tests its twelve SRAM macros with March C- at speed (Bunburia-FTL Plan, section 9). A test
is started by a write of MBIST_CONTROL with START = 1, and its result is read in MBIST_STATUS and
MBIST_FAIL. The macros are numbered as in the table below, and macro n has fail bit 4 + n in
MBIST_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Number
     - Macro
     - Instance
   * - 4c + a
     - History of cell c, antenna a (fakeram_256x64)
     - ``u_front_correlator.g_cell[c].g_antenna[a].u_history.u_sram.u_macro``
   * - 8 + 2c + b
     - Reference bank b of cell c (fakeram7_256x32)
     - ``g_reference[c].u_reference_store.g_bank[b].u_sram.u_macro``

The fields of MBIST_CONTROL are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - START
     - W, reads 0
     - 0
     - Writing 1 asks for a test. The bit is a command, which is not stored and never replayed.
   * - [1]
     - EXPECT_FAIL
     - RW
     - 0
     - Every read of the test is compared with the inverse of its expected word. The test takes the
       value written together with START. A ring reset clears the bit, and it is never replayed.
   * - [31:2]
     -
     - reads 0
     - 0
     -

The fields of MBIST_STATUS are given in the table below. Every field reads 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - BUSY
     - snapshot
     - 0
     - A test runs in the core, or the ring marks a test
   * - [1]
     - DONE
     - snapshot
     - 0
     - The last test that was applied ran to its end
   * - [2]
     - PASS
     - snapshot
     - 0
     - DONE, and no fail bit is set
   * - [3]
     - REFUSED
     - snapshot
     - 0
     - The last START that reached the core was refused by it
   * - [11:4]
     - HISTORY_FAIL
     - snapshot
     - 0
     - Bit 4 + n is set when a read of history macro n failed (n = 0 to 7)
   * - [15:12]
     - REFERENCE_FAIL
     - snapshot
     - 0
     - Bit 4 + n is set when a read of reference macro n failed (n = 8 to 11)
   * - [28:16]
     - CYCLES
     - snapshot
     - 0
     - core_clk cycles for which the core's BUSY was 1 in the last test, counting up while it runs
   * - [31:29]
     -
     - reads 0
     - 0
     -

The fields of MBIST_FAIL, which records the first failing read of the last test, are given in the
table below. Every field reads 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [3:0]
     - MACRO
     - snapshot
     - 0
     - Number of the failing macro, the lowest when several fail on the same read
   * - [11:4]
     - ADDRESS
     - snapshot
     - 0
     - Word address of the read
   * - [14:12]
     - ELEMENT
     - snapshot
     - 0
     - March element of the read, 1 to 5 (Bunburia-FTL Plan, section 9.1)
   * - [15]
     - BACKGROUND
     - snapshot
     - 0
     - 0 for the solid background, 1 for the checkerboard
   * - [16]
     - VALID
     - snapshot
     - 0
     - A failing read was recorded. Every other field is 0 while VALID is 0.
   * - [31:17]
     -
     - reads 0
     - 0
     -

A write of MBIST_CONTROL is acknowledged under the rule of section 4.3. An acknowledged write stores
EXPECT_FAIL in the ring copy and sends both bits to the core, where a transfer with START = 0
changes nothing. The core applies a START only when its own copy of ENABLE is 0 and its datapath is
idle, with no symbol in progress or started, the skid buffer empty, no evaluation outstanding and
every history write queue empty. Otherwise the START is refused. The effect of each event on the two
registers is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Event
     - MBIST_STATUS
     - MBIST_FAIL
   * - START applied
     - BUSY = 1, every other field 0, CYCLES then counts up
     - 0
   * - Test running
     - BUSY = 1, CYCLES counting, the fail bit of every macro whose reads so far have failed
     - The first failing read so far, or 0 while no read has failed
   * - START refused
     - REFUSED = 1, every other field unchanged
     - Unchanged
   * - Fault-free test ends, EXPECT_FAIL = 0
     - 0x14060006 (DONE, PASS, CYCLES = 5126)
     - 0x00000000
   * - Fault-free test ends, EXPECT_FAIL = 1
     - 0x1406FFF2 (DONE, every fail bit, CYCLES = 5126)
     - 0x00011000 (VALID, ELEMENT 1, address 0, macro 0, solid)
   * - Test ends with failing reads
     - DONE, the fail bit of every failing macro, PASS = 0, CYCLES = 5126
     - The first failing read
   * - core_rst_n asserted, also during a test
     - 0
     - 0

The ring marks a test from the acknowledged START until a snapshot that was requested after the core
had taken the START (the configuration channel idle) shows the core's BUSY at 0. A snapshot that
shows BUSY = 1 also sets the mark, which restores it after a ring reset. While the mark is set,
writes of CONTROL, BANK_SELECT, MBIST_CONTROL and REFERENCE are not acknowledged and set no error
bit, and MBIST_STATUS reads BUSY = 1. Software therefore polls MBIST_STATUS until BUSY reads 0, and
every other field then belongs to the last START, applied or refused. While BUSY reads 1, the other
fields may still hold the results of an earlier test.

A SLOT_* write is acknowledged during a test. Its transfer waits in the core until the test ends,
and the configuration channel stays busy meanwhile, so every later configuration write is refused
until then. A configuration transfer or a reference word that reaches the core during a test waits
for its end. ENABLE stays 0 through a test, so pilot_tready is 0.

A test overwrites every history word and both reference banks of both cells, and it leaves
BANK_SELECT, ACTIVE_c and PENDING_c unchanged. An applied START also clears the history
qualification (prev_count), so the first symbol after a test correlates nothing, as after a core
reset, and no word written by the test is used. The reference banks are reloaded as section 4.6
gives.

4.6 Reloading Both Reference Banks
----------------------------------

After a memory test, and after a core reset that met one, both banks of each cell hold test data.
The active bank refuses writes, and a cell swaps banks only when a first beat is taken, which needs
ENABLE = 1. Both banks therefore cannot be loaded before the loop is enabled, and software reloads
them in the following order:

1. Write the references of every slot in use into the idle bank of each cell. A cell whose swap is
   pending has no idle bank, so software first writes BANK_SELECT with that cell's active bank.
2. Write BANK_SELECT with those banks, so that each cell has a pending swap.
3. Write CONTROL.ENABLE = 1. The first beat taken swaps every pending cell to its new bank.
4. Poll STATUS until ACTIVE_c shows the new bank and PENDING_c is 0 for each cell, then write the
   references into the other bank, which is now idle.

The symbol of the first beat reads the reloaded bank, and it is not correlated (section 4.5). The same
order loads both banks after power-up, when bank 0 of each cell is active.

5 Resets at the Ports
=====================

Each reset can be asserted at any time, asynchronously. The minimum reset length and the wait before
the first flit after a release are derived in Bunburia-FTL Plan, section 6.4, and what each reset
clears inside the block is given there in section 6.3. The behaviour at the ports is given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - core_rst_n
     - pilot_tready falls and the fe\_ and eq\_ ports are cleared at the edges of section 5.1, and no
       beat is accepted from then until the core copy is complete again after the release. The ring
       keeps passing flits, but no access to the core side is acknowledged from edge 4 of ring_clk
       after the fall (section 5.1) until edge 8 of ring_clk after the release. Snapshot reads are
       then answered, and configuration writes once the replay has committed. Reference writes are
       refused, with no error bit, until the replay has committed and a later snapshot has confirmed
       the selection (section 4.4). After the replay, beats are discarded
       until the next first beat, and the first symbol after it correlates nothing. A memory test
       stops, the macros return to the function, and MBIST_STATUS and MBIST_FAIL read 0.
   * - ring_rst_n
     - ring_out_valid is 0 between the edges of section 5.1. The core keeps tracking and the fe\_ and
       eq\_ ports keep updating. After the release only ID and ERROR are answered until the reload
       snapshot has returned, after which the RW registers and the bank state read as in the core.
       A memory test runs on, MBIST_STATUS reads BUSY = 1 until it has ended, and EXPECT_FAIL
       reads 0.
   * - Both, or one during the other's recovery
     - As above, then ERROR.CONFIG_LOST is set in the ring cycle in which the ring copy becomes
       valid, so it reads 1 from the first answered read of an RW register on, and a write of 1
       before then clears nothing. Every RW register reads 0, and pilot_tready stays 0 until
       software writes CONTROL.ENABLE = 1. This is also the state after power-up.

A reset of either domain clears both sides of every crossing. A configuration write or a reference
write that was acknowledged but had not yet reached the core is lost by a ring reset, and a reference
write still in the FIFO is lost by a core reset, so software reads the configuration back and reloads
the idle bank after a reset. A START lost in this way starts no test, and MBIST_STATUS then reads
BUSY = 0 with the fields of the test before it, so software repeats a test whose START met a ring
reset. A core reset during a test leaves test data in both banks, which are reloaded as section 4.6
gives.

5.1 Edges of a Reset
--------------------

Both edges of each reset pin pass the synchronizer of its own domain, 3 flops in core_clk and 2 flops
in ring_clk (Bunburia-FTL Plan, section 6.2). pilot_tready and ring_out_valid are port flops fed from
the last stage, so they change one edge after it, and the logic behind them changes one edge later
again. core_rst_n also reaches the ring side through a 2-flop synchronizer in ring_clk, which decides
when the ring stops answering for the core. The table below gives the rising edge of the domain's
clock, or of ring_clk where the row names it, at which each change is seen. Edge 1 is the first
rising edge at which the first synchronizer flop takes the new level of the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Pin
     - Edge
     - Seen at the ports
   * - core_rst_n falls
     - 1 to 3
     - Nothing changes because of the reset, and beats can still be accepted.
   * - core_rst_n falls
     - 4
     - pilot_tready is 0 from this edge on.
   * - core_rst_n falls
     - 5
     - fe_update, eq_valid and every fe\_ and eq\_ word are 0 from this edge on.
   * - core_rst_n falls
     - 1 to 3 of ring_clk
     - Reads are answered, and a snapshot read shows the values from before the reset or the reset
       values. A write to the core side may be acknowledged or refused whatever the configuration
       channel and the reference FIFO hold, and a configuration write acknowledged then is sent by
       the replay.
   * - core_rst_n falls
     - 4 of ring_clk
     - No access to the core side is acknowledged from this edge on.
   * - core_rst_n rises
     - 1 to 3
     - pilot_tready is 0.
   * - core_rst_n rises
     - 4
     - pilot_tready may be 1 from this edge on. It rises only when the core copy is complete and
       ENABLE is 1 (section 2.4), which after a core reset is once the replay has committed.
   * - ring_rst_n falls
     - 1 and 2
     - Flits pass and are answered as before.
   * - ring_rst_n falls
     - 3
     - ring_out_valid is 0 from this edge on, so a flit sampled then is dropped.
   * - ring_rst_n rises
     - 1 and 2
     - ring_out_valid stays 0, and a flit sampled then is dropped.
   * - ring_rst_n rises
     - 3
     - A flit passes unchanged, and none is answered.
   * - ring_rst_n rises
     - 4
     - Flits are answered again, under the rules of section 4.3.

6 Conflicts
===========

The cases where two requests meet on one register or resource are listed in the table below, with
the outcome and whether the order between them is decided or free. The last column names the
testbench run that covers the rule, by the name of its case, or the testbench check, by the label
that begins its failure message.

.. list-table::
   :header-rows: 1
   :widths: 6 20 48 10 16

   * - No.
     - Requests
     - Outcome
     - Order
     - Checked by
   * - C1
     - A ring write against a status snapshot of the same register
     - Snapshot registers are read-only, so a write to one is refused. A configuration write and a
       snapshot are independent, because a snapshot never reloads RW registers, except once after a
       ring reset, when writes are still refused.
     - Decided
     - ring, reset_ring
   * - C2
     - A configuration write against a symbol that streams
     - The symbol keeps the values that it took at its start. The write applies from the first
       symbol that starts after it has reached the core.
     - Decided
     - overlap
   * - C3
     - A configuration write against a first beat that waits while ENABLE is 0
     - The symbol cannot start before ENABLE is 1 in the core copy, and transfers reach the core in
       the order in which they were acknowledged, so the symbol uses every value written before
       ENABLE.
     - Decided
     - overlap
   * - C4
     - A configuration write against a first beat that waits while ENABLE is 1
     - The symbol uses the values of the core copy captured in the cycle in which its first beat
       waits at the input with no evaluation outstanding. The ring cannot see that cycle, so a write
       sent while a first beat may be waiting lands in either this symbol or the next one, never in
       part. To avoid the race, software changes the configuration only while the stream is idle.
     - Free
     - order
   * - C5
     - A beat against ENABLE at 0
     - The beat waits at the pins with pilot_tready at 0, and it is accepted once the ENABLE write
       has reached the core.
     - Decided
     - enable_hold, overlap
   * - C6
     - A configuration write against a replay or a transfer in flight
     - The write is refused and software retries it.
     - Decided
     - reset_core
   * - C7
     - A reference write against the active or pending bank
     - The write is refused with REF_REFUSED when its bank is active or pending in the ring's latest
       confirmed snapshot view. No accepted word reaches a bank that is active or pending in the
       core. A stale view can only refuse a write to a bank that has just become idle.
     - Decided
     - ring, reset_reference
   * - C8
     - A reference write against an unconfirmed bank selection
     - While a new selection is unconfirmed, every reference write is refused with no error bit, even
       one to a bank that the earlier view shows idle.
     - Decided
     - overlap, reset_reference
   * - C9
     - A BANK_SELECT write against words in the reference FIFO
     - BANK_SELECT is refused while the reference FIFO holds words, as seen by the ring.
     - Decided
     - overlap
   * - C10
     - A BANK_SELECT write against a symbol that streams
     - The symbol keeps reading the bank that was active at its start. The swap takes place at the
       next first beat.
     - Decided
     - overlap
   * - C11
     - A BANK_SELECT write against a first beat
     - The selection stays pending until a first beat is taken into the datapath. If the write reaches
       the core in the cycle of a first beat, the swap takes place at this first beat or at the next
       one.
     - Free at the exact boundary
     - order
   * - C12
     - A history read against a pending write of the same word
     - The read returns the word as written, because the datapath, and pilot_tready with it, is held
       until the write is done.
     - Decided
     - lengths, gaps
   * - C13
     - A first beat against the evaluation of the symbol before it
     - The first beat is held at the pins until that evaluation has given its fe_update pulse and the
       new loop words are ready for the symbol, so the results never depend on the gap between
       symbols.
     - Decided
     - start_hold, gaps
   * - C14
     - A new first beat against a symbol in progress
     - The old symbol is malformed (kind (a)), and the new one starts normally.
     - Decided
     - lengths
   * - C15
     - core_rst_n against a symbol in progress
     - Beats are refused from edge 4 of section 5.1 on. The symbol and any evaluation in flight are
       lost, and after the replay the rest of the symbol is discarded up to the next first beat.
     - Decided
     - reset_core, reset_timing
   * - C16
     - ring_rst_n against flits and symbols in flight
     - Flits sampled from edge 3 of section 5.1 on are dropped. Symbols keep streaming and are
       evaluated as without the reset.
     - Decided
     - reset_ring, overlap, reset_timing
   * - C17
     - Either reset against a configuration or reference transfer between the clocks
     - The transfer completes or is lost, depending on the cycle of the reset. Software reads the
       configuration back and reloads the idle bank after the reset (section 5).
     - Free
     - reset_min
   * - C18
     - A reset against the recovery from a reset of the other domain
     - Both copies of the configuration are lost. The defaults are loaded, ERROR.CONFIG_LOST is set
       and ENABLE is 0.
     - Decided
     - recovery, overlap
   * - C19
     - A START against an ENABLE write acknowledged in the ring cycle before
     - The START is not acknowledged, because the ENABLE write keeps the configuration channel busy,
       and after ENABLE = 1 the ring copy's ENABLE is 1 as well. Software retries it. After
       ENABLE = 0, the retried START reaches the core after ENABLE and is decided there (C20).
     - Decided
     - mbist
   * - C20
     - A START against a symbol paused by ENABLE = 0
     - The ring acknowledges the START, and the core refuses it because its datapath is not idle.
       REFUSED is set and nothing else changes. The symbol continues when ENABLE is set again.
     - Decided
     - mbist_refused
   * - C21
     - A write of CONTROL, BANK_SELECT, REFERENCE or MBIST_CONTROL against a running test
     - Not acknowledged while the test is marked, and no error bit is set, REF_REFUSED included.
       Software retries the write once MBIST_STATUS reads BUSY = 0.
     - Decided
     - mbist_refused
   * - C22
     - A SLOT_* write against a running test
     - Acknowledged. The transfer waits in the core and is applied when the test ends. The channel
       stays busy meanwhile, so every later configuration write is refused until then.
     - Decided
     - mbist_refused
   * - C23
     - A configuration transfer or a reference word that reaches the core during a test
     - It waits until the test has ended and is then applied, so the function writes no macro during
       a test. Under the rules of section 4.3 only a SLOT_* transfer can arrive then (C22), since a
       START needs an empty reference FIFO and REFERENCE writes are refused while the test is marked.
     - Decided
     - mbist_refused (transfer), reference_hold_idle (reference word)
   * - C24
     - core_rst_n against a running test
     - The test stops with the core's logic and the macros return to the function. After the replay
       MBIST_STATUS and MBIST_FAIL read 0. The history and both reference banks hold test data in
       part, and the banks are reloaded as section 4.6 gives.
     - Decided
     - mbist_reset
   * - C25
     - ring_rst_n against a running test
     - The test runs to its end. The ring's mark is cleared with the ring copy, and the reload
       snapshot, which shows BUSY = 1, sets it again before any write is acknowledged, so the writes
       of C21 stay refused. EXPECT_FAIL reads 0 afterwards, and the result reads as after any test.
     - Decided
     - mbist_ring_reset
   * - C26
     - A memory test against the history and the reference banks
     - The test overwrites every history word and both banks of both cells, and leaves BANK_SELECT,
       ACTIVE_c and PENDING_c unchanged. The applied START clears the history qualification, so the
       first symbol after the test correlates nothing. The banks are reloaded as section 4.6 gives.
     - Decided
     - mbist_refused, mbist_reset
