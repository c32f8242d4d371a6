# Bunburia-FTL

Bunburia-FTL is the dual-cell Doppler and sampling-clock-offset tracking loop of a 5G handset modem,
built as one flat hard macro, `bunburia_ftl`, on the ASAP7 kit. It takes pilot resource elements from the
shared FFT on a 256-bit AXI4-Stream, separates the serving and target cells' channel estimates by an
exact 2x2 solve per pilot pair, correlates each estimate with the previous pilot symbol in two
correlator lanes backed by eight history SRAMs, removes the predicted phase ramp, and closes a
proportional-integral loop per cell for the frequency and timing words of the front end. `core_clk`
runs at 1474.56 MHz and the register ring at 200 MHz. A built-in self-test checks all twelve SRAM
macros at speed, started and read over the register ring.

Since release 1.5 an eight-lane derivative, `bunburia_ftl8`, is handed off beside the two-lane
block. It is the same design at LANES = 8 in an outline of its own, and takes a 273-RB symbol in
410 cycles instead of 1,637. Release 1.6 corrects the hand-off of both: the reserved M7 tracks are
kept open over the whole die, the clock insertion delays and a corner-tracking allowance join the
port budgets, the shift mode times scan_en, and the integration tables are taken from the
abstracts. The new reserved tracks moved the placement, so both designs were respun, and the
twelve SRAM macro clock gates keep the test enable that the RTL ties low. Release 1.7 mends the
confirmation of the bank selection after a core reset, so that no reference write reaches the bank
that the replay makes active; both designs are laid out again and read ID 0x42461700. The
derivative's figures are in the section below the block's.

![Routed layout](doc/layout.png)

## Targets and measured figures

The table below compares each target of the specification with the figure measured on the block.
Unless a row says otherwise, the figures come from run R62a, the block's whole sign-off run with the
release bars in `make signoff` from a clean clone of the release 1.7 commit 6bdc8f6
(runs/r22-release-1.7.rst). The comparisons in brackets are with release 1.6 (R55a).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup at SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | 1474.56 MHz (0.678168 ns) | +15.4 ps slack (1.6: +24.9) | R62a |
| Hold at FF, 8 ps uncertainty | no negative slack | +7.7 ps (func and shift; 1.6: +7.5) | R62a |
| ring_clk, asynchronous | 200 MHz | met | R62a |
| Shift mode, every chain, and scan_en to every scan enable and clock gate | 100 MHz | +6,939 ps setup at SS, hold met at FF | R62a |
| Pilot stream input delay | 270 ps | met (in the setup figure) | R62a |
| Front-end word output delay | 370 ps | met | R62a |
| Equalizer status output delay | 305 ps | met | R62a |
| Ring ports | 2.5 ns | met | R62a |
| Clock skew at the port registers | 5% of the period or 30 ps | 16.1 ps in func (1.6: 19.9); 25.5 ps in shift, where every scan flop is a port register | R62a |
| Loop latency, last beat to both cells' words | at most 40 cycles at every lane count | 40 cycles in every bench run (LANES = 2), with beats queued too | R62a |
| 273-RB symbol, first to last accepted beat, times LANES | at most 3287 | 1637 cycles x 2 = 3274 | R62a |
| SLVT cells | at most 28% | 7.1% of placed cells | check-final |
| Outline | 2:3 at 62% starting utilization, die at most 29,648 um2 | 140.78 x 210.60 um die (29,648 um2), 138.62 x 208.44 um core, 71.5% routed | R62a |
| Pin sides | pilot west, fe/eq east, ring, scan, clocks south | as specified; pins, layers and shapes equal to release 1.1 | R62a (frozen), abstract-compare |
| Signal layers and M7 reservation | M1 to M7, every third M7 track free over the whole die, M8 and M9 power | no signal above M7, no shape on a reserved track, 733 tracks open in the abstract | R62a, check-final, views |
| Static IR drop per rail | at most 3% | 0.55% (3.5 mV) at the workload, 0.89% (5.6 mV) during a memory test, estimates | R62a, R62b |
| DRC | no error beyond a stock block | 0 violations in the 66 of 330 windows that the sign-off command checked; the rest of the die was not checked by the kit's deck. 82,168 markers of 13 rules that stock blocks also break were not judged | R62a |
| Antennas | no violation | not checked: the sign-off command's antenna check does not apply, because the kit has no antenna rules | R62a |
| LVS | clean | clean; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted | R62a |
| Full scan and clock gating | every flop but the synchronizers | 20 chains, the memory test logic included, no functional flop outside a chain; the twelve SRAM macro gates keep their test enable tied low | R62a, check-final |
| Size | about 80,000 placed cells, LANES nearest that size | LANES = 2: 92,008 placed (80,246 synthesized) | R62a, R10 |
| Power at the workload (release 1.4 target: at most 52.5 mW) | | 51.58 mW, estimate (51.83 mW in release 1.6) | R62a |
| Macro power against access rate | each macro within 10% | every macro within 0.6% | R62a, macro-power |
| Timing models against the port budgets | every budget met, also with the tracking allowance | 581 ports at SS, worst +67.2 ps; 579 at FF, worst +20.4 ps balanced and +11.5 ps with the allowance | model-budgets |
| Abstract against its reference | equal | 587 pins, 611 shapes and every obstruction equal to release/1.7; pins and outline equal to release 1.1 | abstract-compare |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.98% and 98.39%; 29 of 30 and 19 of 20 | R62a |
| Equivalence of the final netlist with the RTL | proved | proved (`make equiv`) | R62a |
| Release identity (release 1.7) | ID reads 0x4246_1700 | 0x42461700 on the RTL and the final netlist | R62a (bench, gatesim) |
| Spare cells | 1% to 2% of the standard-cell area, every site within 20 um | 1.32%, farthest site 17.8 um | spares |
| Metal-only change | SIGNOFF PASS of the metal revision | SIGNOFF PASS, ID reads 0x42461701, masks M1, V1 and M2 changed, 2 nets changed | R62c |
| Memory test, fault-free (release 1.4) | PASS on the RTL and the final netlist | PASS, 5,126 cycles (3.476 us), in the bench and gate simulations | R62a, mbist-faults |
| Memory test, planted faults (release 1.4) | every fault reported on its macro | 16 faults in all twelve macros, all seven kinds in both macro types, each reported on its own macro with the expected first failure, RTL and final netlist | R62a, mbist-faults |
| Power and IR drop during a memory test (release 1.4) | IR drop at most 3% per rail | 88.10 mW, 0.89% (1.6: 88.28 mW, 0.72%; release 1.1 clocked every macro: 94.4 mW, 0.79%) | R62b |

## Eight-lane derivative bunburia_ftl8

`bunburia_ftl8` is the block's top renamed with LANES = 8 (`rtl/derivative/bunburia_ftl8.sv`,
generated by `scripts/derive_top.py`), over the shared units of release 1.4. It builds from the same
sources into build/ftl8 (`make ftl8-TARGET`, and `make signoff-ftl8` for every step). Software tells
it from the block by STATUS.EXTRA_LANES, which reads 6 there and 0 in the block; both read ID
0x42461700 in release 1.7. Its outline, pins and pin order are those of its RTL freeze, commit d15ae68: a core of
148.23 x 221.40 um and a die of 150.39 x 223.56 um (33,621.2 um2), which its locked limits hold as
a goal (at most 33,622 um2). The floorplan, the eight-lane paths and the freeze are in
Bunburia-FTL Plan, section 14, the integration notes for it in Bunburia-FTL Integration Notes,
section 12, and the runs in runs/r18-derivative.rst, runs/r19-release-1.5.rst,
runs/r20-release-1.6.rst, runs/r21-respin-1.6.rst and runs/r22-release-1.7.rst.

The table below gives the derivative's figures from the release runs of release 1.7, in a clean
clone of commit 6bdc8f6 with an empty build folder and HOME: R63a is its whole sign-off run with the
release bars, R63b the run over the window of a memory test, and R63c the run of its metal
revision 1.

| Figure | Limit | bunburia_ftl8 | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, layout, memory-test window and metal revision | R63a, R63b, R63c |
| Setup at SS, func | no negative slack at 1474.56 MHz | +18.8 ps (1.6: +24.5) | R63a |
| Hold at FF | no negative slack | +7.3 ps (1.6: +7.6) | R63a |
| Shift setup at SS, scan_en included | 100 MHz | +6,986 ps, hold met at FF | R63a |
| Port skew, core_clk | 33.9 ps | 14.0 ps in func (1.6: 15.4); 14.5 ps in shift, against 500 ps | R63a |
| Outline | die at most 33,622 um2 | 150.39 x 223.56 um (33,621.2 um2) | R63a |
| Pins, pin order and outline | those of the freeze, commit d15ae68 | unchanged (frozen check, start rebuilt from d15ae68) | R63a |
| Symbol at eight lanes | at most 3287 lane cycles | 410 cycles x 8 = 3,280 | R63a |
| Lanes read from the derivative's top | exactly 8 | 8 | R63a |
| Loop latency | at most 40 cycles | 38 cycles | R63a |
| Static IR drop per rail | at most 3% | 0.63% (4.0 mV), estimate | R63a |
| DRC | no error beyond a stock block | 0 violations in the 74 of 368 windows that the sign-off command checked; the rest of the die was not checked by the kit's deck. 93,628 markers of 14 rules that stock blocks also break were not judged | R63a |
| Antennas | no violation | not checked: the kit has no antenna rules | R63a |
| LVS | clean | clean, by tracing the GDS's metal and vias to the cells' pins | R63a |
| Cells | at most 220,000 | 96,013 synthesized, 108,441 placed (spares 1.30%, reach 19.8 um) | R63a, ftl8-spares |
| SLVT | at most 28% | 13.3% | ftl8-check-final |
| Power at the workload | no target | 79.39 mW, estimate | R63a |
| Coverage and mutants | 90%; 85% and 70% | 99.93% lines, 99.30% branches; 29 of 30, 20 of 20 | R63a |
| Equivalence of the final netlist | proved | proved | ftl8-equiv |
| Memory test on the final netlist | every planted fault on its macro | 18 runs as the model expects, RTL and final netlist | ftl8-mbist-faults |
| Power and IR drop during a memory test | IR drop at most 3% per rail | 90.19 mW, 0.65% (4.1 mV), estimates (1.6: 90.06 mW, 0.79%) | R63b |
| Macro power against access rate | each macro within 10% | every macro within 0.6% | ftl8-macro-power |
| Timing models against the port budgets | every budget met, also with the tracking allowance | 581 ports at SS, worst +83.9 ps; 579 at FF, worst +17.4 ps balanced and +8.4 ps with the allowance | ftl8-model-budgets |
| Abstract against its reference | equal | 587 pins, 613 shapes and every obstruction equal to release/1.7 | ftl8-abstract-compare |
| Metal-only change | SIGNOFF PASS of the metal revision | SIGNOFF PASS, ID reads 0x42461701 on the final netlist, masks M1, V1, M2, V2 and M3 changed, 2 nets changed, no spare used | R63c |

The steps of `make signoff-ftl8` and their times in the release clone are in
runs/r19-release-1.5.rst.

## Release 1.7

Release 1.7 changes when the ring node confirms a bank selection after a reset.

* After a core reset the first snapshot, which shows the core's reset selection, confirmed it
  before the replay had applied the ring copy's BANK_SELECT. Reference writes at ring_clk edges 8
  to 12 after the release were judged against bank 0 active, so a write to the bank that the replay
  made active again was acknowledged and written, and one to the idle bank set REF_REFUSED. The
  ring node now arms the confirmation only once it is READY, and every reference write is refused
  with no error bit until a snapshot requested after the recovery confirms the selection
  (Bunburia-FTL Interface, section 4.4; design review RW-11).
* The testbench case reset_reference writes a reference word in every ring cycle after
  minimum-length core resets at eight phases, to the active and to the idle bank, and checks the
  symbols after it. `make reset-reference-fails` and its ftl8- form show it failing on the previous
  ring node (writes acknowledged at edges 8 to 12). What it does not reach is listed as RW-12.
* The ID reads 0x42461700 in both designs, and metal revision 1 (0x42461701) is written for it
  (eco/release-1.7.patch, eco/bunburia_ftl8-release-1.7.patch, eco/release-1.7.changes). The
  release 1.6 revision files stay in eco/ outside the build and CI; they apply at commit 1e14ad9.
* Both designs are laid out again. On the new derivative netlist one reference macro was clocked
  12.1 ps after its registers, over the 12 ps bar, and no tap was earlier. The clock tree stage now
  tries a late macro's taps again with the gate's SLVT twin, of the same footprint, and every
  macro is within 9.4 ps of its registers in the block and 6.9 ps in the derivative (R57 to R60,
  runs/r22-release-1.7.rst).
* Interface 5.1 now says what the ring side does in the first three ring cycles after core_rst_n
  falls, and Interface 4.4 when a selection is confirmed.

In the release build of commit 6bdc8f6 (runs/r22-release-1.7.rst), `make signoff` passed all 58
steps and `make signoff-ftl8` all 45, and all six whole runs gave SIGNOFF PASS with the release
bars, 30 checks each. Setup at SS is +15.4 ps in the block and +18.8 ps in the derivative, against
+24.9 and +24.5 ps in release 1.6; hold at FF is +7.7 and +7.3 ps. Power at the workload is
51.58 mW and 79.39 mW, and 88.10 mW and 90.19 mW in the memory-test windows. The figures equal
those of the records R61a to R61f, taken from the same layouts before the release build.

## Release 1.6

Release 1.6 corrects the hand-off of both designs after a reading of release 1.5 as a chip team
reads it before integration (design review, HO-1 to HO-6). No behaviour changes.

* Reserved tracks (HO-1): every third M7 track is now reserved over the whole die, die margins
  included, in the phase of the core's first track. The abstracts of release 1.5 obstructed the
  five reserved tracks of the 1.08 um west margin. The floorplan, the layout and view checks and the
  abstract writer take the whole die (`make check-layout-margin-fails` shows a margin strap
  refused), and the abstract references are release/1.6/bunburia_ftl.lef and
  release/1.6/bunburia_ftl8.lef, with 733 and 783 tracks open.
* Respin: `make gds-compare` XORs each streamed layout with release 1.5's, rebuilt from commit
  87dc8d3, layer by layer. The new obstructions alone moved the placement, and the released layouts
  differ from release 1.5's in 22 of 43 layers in both designs. Both designs read ID 0x42461600,
  and metal revision 1 (ID 0x42461601) was made again on each new base. The outline, pins and pin
  order of both stay those of release 1.1 and of the derivative's freeze.
* SRAM macro clock gates (HO-6): the twelve gates keep the test enable that the RTL ties low, so a
  macro is clocked in shift only by its own enable. The floorplan's scan swap joins only the gates
  that synthesis infers to scan_en, and the layout check requires every macro gate's test enable
  to be driven by a tie-low cell (`make check-layout-sram-gate-fails` shows a gate on scan_en
  refused). The scan_en tree has 15,176 pins in the block and 16,386 in the derivative.
* SRAM clocks: each macro gate's tap is aimed 3 ps ahead of the registers, with a late miss
  weighted three times, and every macro is clocked within 12 ps of its registers in both designs
  (`make sram-clocks`, worst 11.0 ps early in the block and 7.5 ps late in the derivative).
* Insertion delays and corner tracking (HO-2): the integration notes give each clock's insertion
  delay at SS and FF to the registers and the SRAM clock pins (`make insertion-delays`), and `make
  model-budgets` also times every port at FF with the neighbours' clock 10 percent of the FF mean
  insertion early and late. No port of either design goes below zero, the least hold margin being
  +9.1 ps in the block and +5.9 ps in the derivative.
* Scan enable (HO-3): the shift mode times scan_en against both shift clocks to every scan enable
  and clock gate test enable, and the whole sign-off runs meet it at SS and FF. `make scan-enable`
  gives the tree's arrivals and the clock stop around a change of scan_en or scan_mode
  (Bunburia-FTL Integration Notes, section 5.3).
* Notes from the abstracts (HO-4): the pin, track and strap tables of the integration notes are
  written from the abstracts by `scripts/abstract_tables.py`, and `make abstract-tables` holds
  them there. The derivative has 14 straps of each supply, not 15, and the block's fe_update lies
  inside cell 1's pin span.
* DRC and antennas as they are (HO-5): every DRC figure names the windows that the deck checked,
  and the antenna row says that no antenna check ran.
* The interface and plan state the crossing times at the specified clocks, when each field of
  COUNTS and the memory-test registers changes, the sign of CARRIER_OFFSET, how the loop latency is
  counted, the reload order with a swap pending, and which inputs pass logic to a port flop.

Two faults of the first respun layouts were mended before the first release build
(runs/r20-release-1.6.rst). The setup repair of the placement stage had removed the input buffers of
some ring inputs, which the sign-off electrical check refused, so the port buffers are now held from
buffer_ports on. With scan_en timed in shift, the crossing check saw the raw resets reach the flops
around their synchronizers, which scan_mode bypasses by design; that crossing is now listed for the
shift mode.

Release 1.6 is commit 1e14ad9. Before it, the records of all six configurations were renewed from
the new layouts with the timing, layout and power checks (R54a to R54f, runs/r21-respin-1.6.rst).
In one clean clone of 1e14ad9, with an empty build folder and HOME, `make signoff` and `make
signoff-ftl8` were started together, each ending with three whole sign-off runs with `--release`
(the block R55a to R55c, the derivative R56a to R56c). `make signoff` passed all 57 of its steps
in 187 minutes and `make signoff-ftl8` all 44 in 188. All six whole sign-off runs gave SIGNOFF PASS
with `--release`, 30 checks each with the record met: the block (R55a), its memory-test window
(R55b) and its metal revision 1 (R55c); the derivative (R56a), its window (R56b) and its metal
revision 1 (R56c). The digests of that build equal release/1.6. CI (`.ci/run`) on a clean clone of
1e14ad9 passed its 66 steps in 51 minutes beside them. Release 1.6 is signed off.

The first build of release 1.6, commit 243d9b9, was not signed off: its derivative failed `make
ftl8-sram-clocks`, and the layout check that HO-6 added fails on all twelve SRAM gates of both of its
layouts (R53).

## Release 1.5

Release 1.5 releases the eight-lane derivative `bunburia_ftl8` beside the two-lane block, and
changes no behaviour: both read ID 0x42461400. The block is not respun. Its synthesized netlist and
final DEF are release 1.4's byte for byte, and release/1.5 holds the digests of both designs
(`make release-digests`; the block's equal release 1.4's, and `make block-unchanged` and `make
derivative-unchanged` hold each build to them).

What release 1.5 adds to the derivative:

* Its locked limits hold its outline as a goal, a die of at most 33,622 um2.
* A frozen interface: its sign-off configurations have a [frozen] table whose start is the
  floorplan rebuilt from its freeze commit d15ae68 (`make ftl8-frozen-start`), so that its pins,
  pin order and outline are held from this release on. The start is the floorplan and not the
  final layout, since the freeze's final DEF is the released one byte for byte and the sign-off
  command refuses a start that is the final layout itself (R41, runs/r19-release-1.5.rst).
* Its hand-off views under the cell name bunburia_ftl8 (`make ftl8-views`): GDS, LEF abstract,
  Liberty at SS and FF, final netlist, SPEF and the SDC of each mode; the check of its timing
  models against the port budgets; a committed abstract reference, release/1.5/bunburia_ftl8.lef,
  with `ftl8-abstract-compare` and its fails target; its loop report (doc/loop_report_ftl8.rst)
  and its spare inventory (doc/spare_inventory_ftl8.rst).
* Metal-only readiness: metal revision 1 of the derivative, made by the block's scripted stage from
  its own tie pair, with its own configuration (signoff/bunburia_ftl8_metal.toml). It gave SIGNOFF
  PASS with ID 0x42461401 on its final netlist and the masks M1, V1, M2, V2 and M3 changed (R42,
  R43c). No spare cell was needed; the spares reach every site within 19.8 um.
* Tests on its bench that were built for the block only: the window refusal, the memory-test reset
  refusals and the macro access count (`make ftl8-window-fails`, `ftl8-mbist-reset-fails`,
  `ftl8-macro-power`, with `ftl8-macro-power-fails`). The pacing refusal has no eight-lane form and
  says so (design review RW-2).
* The order case sweeps four waits at each lane count, and `make order-margin` and
  `ftl8-order-margin` move every racing write one ring cycle either way and find both outcomes of
  every rule; their fails targets show a shift of four cycles refused. The margin at two cycles is
  thin (design review RW-3).
* Every whole sign-off run in `make signoff` and `make signoff-ftl8` judges the release bars, the
  memory-test window included (`make mbist-signoff`, `ftl8-mbist-signoff`).

Release 1.5 is commit 87dc8d3. In one clean clone of it, with an empty build folder and HOME,
`make signoff` passed all 46 steps in 218 minutes and `make signoff-ftl8` all 36 in 219, and
the six whole sign-off runs with `--release` (the block R44a, its memory-test window R44b, its
metal revision R44c; the derivative R43a, its window R43b, its metal revision R43c) each gave
SIGNOFF PASS (runs/r19-release-1.5.rst). The digests of that build equal release/1.5. Release 1.5
is signed off.

## Release 1.4

Release 1.4 adds a memory built-in self-test of the twelve SRAM macros. One controller runs
March C- on two backgrounds, solid and checkerboard, over all twelve macros in parallel, at speed on
core_clk in the func mode: 5,120 operations in 5,126 cycles, 3.476 us. A collar in each SRAM wrapper
registers the controller's 14-bit command beside its macro, selects the test access in front of the
macro pins, makes its own write and expected data and returns a registered fail bit. The test is
started and read over the register ring through three new registers, MBIST_CONTROL (0x006),
MBIST_STATUS (0x007) and MBIST_FAIL (0x00C), and no pin is added. The ring acknowledges START only
with ENABLE at 0 in its copy, the channel idle and the reference FIFO empty, and the core applies it
only with its own ENABLE at 0 and the datapath idle, else it sets REFUSED (MB-2). The test logic
runs on a clock gate of its own, which the synchronized core reset also opens, so it comes out of
every reset idle (MB-1). After a test both reference banks are reloaded in the order of
Bunburia-FTL Interface, section 4.6 (MB-3). The specification is Bunburia-FTL Plan, section 9, and
Bunburia-FTL Interface, sections 4.5 and 4.6; the integration notes give the test sequence in
section 9. The ID reads 0x42461400. Function other than the new registers and the ID, the latency
and pace, the outline and the pins are those of release 1.3.

The slack of every macro input path in the release 1.3 sign-off run was +79.9 ps or more, so the
collars' selects stand in front of the macro pins and no stage was added to the function.
Placement regions hold the controller on the centre line east of the lanes and each collar at its
macro's pin edge; doc/layout_mbist.png shows the controller in green and the collars' registers in
yellow. The bench plays the memory test cases in five of its twelve runs, never in the workload run
(MB-4), and two of those runs plant a coupling fault and a bridge in history bits that the function
never reads (MB-5). `make mbist-faults` plants 16 faults of seven kinds in all twelve macros and
checks each first failure against the model, on the RTL and the final netlist. Power and IR drop
during a test are the sign-off command's own checks over a 3 us window of the test
(`signoff/bunburia_ftl_mbist.toml`, `make mbist-power`).

Two sign-off failures on the way were mended (runs/r17-release-1.4.rst). The placement check
refused repair buffers inside the placement regions, which are now removed once placement is
legal. The reset crossing check of the first whole run (R30) refused a netlist in which synthesis
had merged the reset synchronizer's scan bypass with the logic behind it; the test clock gate now
takes its reset term from a register, and synthesis keeps the synchronizers as modules.

Release 1.4 is commit f7c9628. In a fresh clone of it `make signoff` passed every one of the
project's own checks, and both the block's whole sign-off run and that of its metal revision 1
(ID 0x42461401) gave SIGNOFF PASS (R34). `--release` on that build gave SIGNOFF PASS (R35). Release
1.4 is signed off.

## Release 1.3

Release 1.3 makes the block ready for a fix made in the metal layers only. The ID register now gives
the release: 0x42461300 for release 1.3, where releases 1.0 to 1.2 all read 0x42460001. Each bit of
its low half comes from one of a pair of tie cells placed side by side, so a metal revision can
change it. The layout holds 80 spare clusters of 16 LVT cells each, scan flops and clock gates among
them, fixed and within 20 um of every site, and a layout stage routes a metal-only change with
every other net held. Revision 1 of release 1.3 (ID bit 0 moved to its TIEHI, reading 0x42461301)
was made by that stage and signed off with its own configuration, whose [frozen] table holds the
base layers, pins, outline and every mask from V4 up (R27). It is the proof of the stage and is not
released. Function other than the ID, latency, pace, timing, outline and pins are those of release
1.2. doc/layout_spares.png shows the final layout with the spare clusters in green and the revision
ties in yellow.

The core_clk tree of release 1.2 had 123 buffers more than a trial layout because the tree builder,
held to a 25 ps skew limit, rebuilt its ungated leaves at half their fill on some placement draws
(R24, runs/r15-clock-tree.rst). The limit is now 30 ps, which stays under the port skew budget of
33.9 ps, and the tree has 526 buffers against 657. With the spares in, the power at the workload is
51.46 mW against 53.45 mW.

Release 1.3 is commit 8244958. In a fresh clone of it, with the locked limits beside it and an empty
build folder and HOME, `make signoff` passed every one of the project's own checks in 91 minutes,
and both the block's whole sign-off run and that of the metal revision gave SIGNOFF PASS (R28).
`signoff run signoff/bunburia_ftl.toml --release` on that build gave SIGNOFF PASS as well (R29). CI
(`.ci/run`) passed its 31 steps on a clean clone of the same commit in 17 minutes. Release 1.3 is
signed off.

## Release 1.2

Release 1.2 recovers the power that the macros spent on cycles with no access. The kit's SRAM model
charges 2.69 pJ on every clock cycle, enabled or not, and every macro was clocked in every cycle:
47.6 mW of release 1.1's 94.4 mW (R19, runs/r13-power-measure.rst). Each macro is now clocked
through a clock gate of its own, enabled by its access, upsized and placed beside the macro's clock
pin, with its clock taken from the tree net that clocks the macro closest to its registers. The
per-antenna copy of the pilot beat and the four joint estimator stages, 1,344 registers that took a
clock in every cycle, are clocked only with a beat. The block is laid out afresh on the release 1.0
floorplan, with every pin of the release 1.1 abstract. Function, bench, latency and pace, timing,
outline and pins are those of release 1.1.

The power at the workload is 53.45 mW (R22), and each macro's power lies within 0.5% of its
access rate times 2.69 pJ a cycle, plus its leakage and specified power. Most of the saving is the
SRAM model's clock energy, which a compiled SRAM that gates its own clock would not spend
(doc/integration.rst, section 8). The timing models meet every port budget (`make model-budgets`),
and the abstract equals release 1.1's in its outline, pins, layers and shapes
(`make abstract-compare`).

Release 1.2 is commit 1c8b576. In a fresh clone of it, with the locked limits beside it and an empty
build folder and HOME, `make signoff` passed every one of the project's own checks, 26 of 26, and its
whole sign-off run gave SIGNOFF PASS with 30 checks passed, the record and the lock included, in 46
minutes (R22). `signoff run signoff/bunburia_ftl.toml --release` on that build then gave SIGNOFF
PASS as well, with 30 checks passed (R23). CI (`.ci/run`) passed 23 of 23 steps on a clean clone of
the same commit in 15 minutes. Release 1.2 is signed off.

## Release 1.1

Release 1.1 closes the verification gaps of release 1.0 and fixes the fault that they found. A short
symbol that cuts another short was accepted at once and waited for its start, so its loop latency
was 55 to 56 cycles at every lane count. The fix holds such a first beat on the pins until its symbol
starts (design review, V-2), and it was laid into the release 1.0 layout as a functional ECO (R14,
runs/r11-functional-eco.rst): 2,113 cells added, 1,879 removed, 5,602 resized, 17,388 nets
rerouted, with the outline, the pins and their order unchanged. The final netlist is proved
equivalent to the RTL.

Release 1.1 is commit 77b9a2f. It adds the record of R17 to commit e5e3724 and otherwise differs
from it only in documents. In a fresh clone of e5e3724, with the locked limits beside it and an empty
build folder and HOME, `make signoff` rebuilt release 1.0 from its own commit, applied the ECO, and
passed every one of the project's own checks in 51 minutes (R16). Its whole sign-off run passed 29
checks, the locked die-area goal included (29,648 um2, at most 29,648), and failed only the record:
the ECO's rerouting made the wire length 465,103 um, 7.9% over the 430,870 um of runs/signoff.csv.
R17 then wrote the record again from the same build and gave SIGNOFF PASS with the same figures,
and `signoff run signoff/bunburia_ftl.toml --release` on that build gave SIGNOFF PASS as well, with
30 checks passed, the lock included (R18, runs/r12-release-1.1.rst). Release 1.1 is signed off.

## Release 1.0

Release 1.0 is commit c9aa7da. In a fresh clone of it, with an empty build folder and an empty
HOME, `make signoff` rebuilt everything, every one of the project's own checks passed, and the whole
sign-off run gave SIGNOFF PASS (28 checks passed, the record included) in 41 minutes. The run
`signoff run signoff/bunburia_ftl.toml --release` on that build then gave SIGNOFF PASS as well
(run R13, runs/r10-release.rst). Release 1.0 is signed off.

## Status

Releases 1.0 to 1.7 are signed off, and release 1.7 (commit 6bdc8f6) is the signed-off release.
It mends the confirmation of the bank selection after a core reset and lays both designs out
again, ID 0x42461700. In its release build, a clean clone with an empty build folder and HOME,
`make signoff` passed all 58 steps in 183 minutes and `make signoff-ftl8` all 45 in 184, and the
six whole sign-off runs of both layouts, both memory-test windows and both metal revisions gave
SIGNOFF PASS with the release bars (R62a to R62c, R63a to R63c). The build's digests equal
release/1.7. CI passed on a clean clone of 6bdc8f6 in 37 minutes, and 68 of 68 steps on one of
b9bd597, the commit before it. `signoff lock` passes with both designs' locked limits, and signoff/pending lists no
open item. The block keeps the outline and pins of releases 1.0 to 1.6 (a die of 140.78 x 210.60
um), and the derivative those of its freeze (150.39 x 223.56 um). Releases 1.0 to 1.6 stay at
their own commits, c9aa7da, 77b9a2f, 1c8b576, 8244958, f7c9628, 87dc8d3 and 1e14ad9, whose
clean-clone builds are recorded in R13, R16 to R18, R22, R28, R34, R43 to R44 and R55 to R56. The
first build of release 1.6, commit 243d9b9, was not signed off and is replaced by 1e14ad9.

LANES is set by the specification's size rule: every count from 2 to 8 was synthesized and placed
(R10), and two lanes give the placed design nearest 80,000 cells with every limit met. At 92,008
placed cells, 1,280 of them spares, it is 15% over the planned size, because the rotators and angle
units came out larger than the plan's first estimate and the memory test added 2,680 synthesized
cells. The design was neither padded nor cut to reach 80,000.

Open and weak points, each in doc/design_review.rst:

* The loop latency is exactly 40 cycles at two lanes, so it has no margin.
* The mutant that ties '!started' in head_mode to 0 survives the two-lane bench, since that term
  serves only from five lanes on; the derivative's mutants check catches it (V-6).
* The mutant that ties the skid buffer term of the core's START decision to 1 survives (mutant 27,
  28 in the derivative). `make start-idle` proves it equivalent at two and eight lanes, not at three to seven, under
  assumptions listed in the design review, one of which (the ring side sends only while the
  crossing is idle) is read from the RTL and not proved.
* The memory test finds no data retention fault, no coupling within a word and no bridge between
  bits of equal parity. The macros are still in no scan chain.
* The memory test cases rest on the model's estimates of crossing times, and no bench read sees
  the status fields while a test runs.
* Most of the power saved in release 1.2 is the SRAM model's clock energy. With a compiled SRAM that
  gates its own clock the saving would be far smaller.
* The metal-only stage was proved on a revision bit moved between its ties. No fix that uses spare
  cells was made, and the mapping of a fix onto spares is written by hand.
* The spare clusters' tie nets and the 16 revision nets are held against repair; the spare cells
  carry no dont_touch.
* The phase generator's FIFO (512 registers) and the pilot port register (256) are still clocked in
  every cycle.
* The evaluation bypass that serves five lanes and more is timed only in the derivative's layout at
  eight lanes (R36); no five- to seven-lane build is laid out.
* The order case's margin is thin: with every racing write moved two ring cycles, one or two
  races remain on the thin side of a rule at each lane count, and at four cycles one outcome is
  lost (RW-3).
* The pacing refusal has no eight-lane form, since the pacing_copies assertion is built only below
  eight lanes (RW-2). The derivative's macro power check is refused on a damaged copy of its own
  table, not on a build with a gate held open (RW-1).
* The derivative's metal revision, like the block's, only swaps a revision bit between its ties, and
  its spares reach every site within 19.8 um against the 20 um specified (RW-4).
* The tracking allowance of the port budgets is 10 percent of the FF mean insertion delay; a chip
  tree that tracks worse is not covered, and the listed chip budgets are worked out, not timed
  (RW-6).
* scan_mode is timed in no sign-off mode; its arrivals and clock stop rest on `make scan-enable`
  (RW-7). In shift the raw resets reach the flops around their synchronizers, which the crossing
  check takes on its written reason (RW-8).
* The DRC deck checks a sample of windows (66 of 330 in the block, 74 of 368 in the derivative), and
  no antenna check runs, because the kit has no antenna rules (RW-9).
* The reset_reference case drives reference writes into the confirmation window after core resets
  alone, for cell 0 with BANK_SELECT = 3, and its releases miss one core_clk cycle of phase just
  after a ring_clk rise; ring resets and resets of both domains are not driven into it (RW-12).
* The figures of the interface's crossing times come from a probe bench outside the project's runs.

Estimates and limits of the sign-off: IR drop and power rest on the kit's SRAM model, on the SRAM
powers that the specification gives (2.0 and 1.2 mW per macro) and on a typical-only SRAM timing
model. The DRC deck ran on the sign-off command's sample of windows only, and the rest of each die
was not checked by it. The sign-off command's netlist-against-RTL comparison left compare points of
the lanes' multipliers to 20,000 random cycles rather than a proof, 1,005 of 44,015 in the block
(R62a) and 1,861 of 47,222 in the derivative (R63a); the project's equivalence checks (`make equiv`, `make ftl8-equiv`) prove both
final netlists against their RTL in full.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | The specification (plan.rst, interface.rst), the integration notes, the design review, the loop reports and spare inventories of both designs |
| model/ | The bit-exact reference model and the generator of the test cases |
| rtl/ | The SystemVerilog RTL, one module per file; rtl/derivative/ holds the generated top of bunburia_ftl8 |
| tb/ | The self-checking testbench, its models of the macros and the clock gate, the formal proofs; tb/derivative/ holds the derivative's generated testbench top |
| tests/ | The model's own tests and the generated cases of the bench (tests/cases8 for eight lanes) |
| constraints/ | The constraints of the func and shift modes, and the layout flow's copy |
| release/ | The abstract of release 1.1, whose pins the block keeps, the derivative's abstract of its freeze (release/1.5), whose pins it keeps, the abstract references of releases 1.6 and 1.7, and the digests of the netlists and final DEFs of releases 1.4 to 1.7 |
| power/ | The macro access counter and the power split of a sign-off run |
| flow/ | The layout flow, one Tcl script per stage, the spare cells and the timing, functional and metal-only ECO stages included |
| eco/ | Metal revision 1 of the block and of the derivative: the patches of the sources (written by scripts/metal_patch.sh) and the lists of changed pins |
| scripts/ | Checks, reports, views and the GDS merge |
| signoff/ | The sign-off configurations of both designs (each design, its metal revision and its memory-test window) and the locked limits of both designs |
| runs/ | The table of runs and a record of each run that decided something |
| tools/ | Everything that names the team's tools: command lines, the synthesis script, their versions |

## Use

Required: the sign-off command `signoff` (the project's sign-off), OpenROAD, KLayout, Verilator, Python 3
with numpy and pytest, and the team's synthesis, layout, simulation and equivalence tools listed in
tools/README.rst. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

Before the first run in a fresh clone, install the Python packages that the model and its tests
import, and point the flow at the platform and the kit where the environment does not already:

```sh
python3 -m pip install numpy pytest
export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
make signoff
```

`.ci/run` takes the same steps before `make ci`.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, lane runs, the refusal checks of the bench and its assertions, the history-hold proof, the layout with its checks, the SRAM clock report, the early constraint check, layout checks and the margin and SRAM gate refusals, equivalence, the abstract against release 1.7 and the integration tables against the abstracts, the port budgets on the timing models with the tracking allowance, the insertion delays, the scan enable report, the refusal of a macro power table with a gate held open, the memory test fault runs, the START proof, the order margins, the block's digests against release 1.7, and the derivative's bench, coverage, mutants, lane, order, window and memory-test reset refusals, order margins, reset run, layout with its checks and equivalence |
| `make finish` | Synthesis and the layout on the release 1.0 floorplan with the pins of release 1.1, fill and the GDS in build/pnr (`LAYOUT_START=eco` patches the release 1.0 layout instead, as release 1.1 was built) |
| `make frozen-start` | The release 1.0 layout, rebuilt once from its own commit in build/release-1.0, for the [frozen] check |
| `make sram-clocks` | Every macro clock within 12 ps of its registers, every SRAM path and gate enable met |
| `make views` | The hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of func and shift |
| `make abstract-compare` | The abstract against release/1.7: outline, pins, layers, shapes, metal obstructions |
| `make abstract-tables` | The pin, track and strap tables of the integration notes against the abstracts (`abstract-tables-write` writes them, `abstract-tables-fails` shows five bad inputs refused) |
| `make model-budgets` | Every port budget timed on the SS and FF timing models, at FF also with the neighbours' clock 10% of the FF insertion delay early and late, with the margin of each port group (`model-budgets-allowance-fails` shows the listing at 60%) |
| `make insertion-delays` | Each clock's insertion delay to the registers and SRAM clock pins at SS and FF |
| `make scan-enable` | The scan_en and scan_mode trees at SS and FF and the clock stop around a change (`scan-enable-fails`) |
| `make gds-compare` | Each layer of the streamed layout XORed with release 1.5's, rebuilt from its commit (`gds-compare-fails` shows an added shape found) |
| `make check-layout-margin-fails` | The layout check refusing an M7 strap on a reserved track of the west die margin |
| `make check-layout-sram-gate-fails` | The layout check refusing an SRAM macro clock gate whose test enable is on scan_en |
| `make macro-power` | Each macro's power in the sign-off run against its access rate (after `make signoff-run`) |
| `make loop-report` | The single-cycle loop report, doc/loop_report.rst |
| `make spares` | Spare count, area share and reach of the final layout (`spares-fails` removes a cluster) |
| `make revision-ties`, `revision-ties-final` | The 16 revision tie pairs in the synthesized and final netlists, side by side in the layout |
| `make spare-inventory`, `picture-spares` | The generated spare inventory (doc/spare_inventory.rst) and doc/layout_spares.png |
| `make mbist-faults` | The memory test with 16 planted macro faults and without, on the RTL and the final netlist, each result against the model (`mbist-faults-fails` shows a wrong expected macro refused) |
| `make mbist-power` | Power and IR drop over a window of a memory test, by the sign-off command's own checks |
| `make mbist-signoff` | The whole sign-off run of the memory-test window configuration, every check and the release bars, then its power and IR figures |
| `make order-margin` | The order case with every racing write moved one ring cycle either way: both outcomes of every rule must remain (`order-margin-fails` shows a shift of four cycles refused) |
| `make picture-mbist` | doc/layout_mbist.png, with the memory test controller and collars marked |
| `make metal-eco`, `metal-signoff` | Metal revision 1 of the release in build/metal, from eco/, and its own sign-off run |
| `make release-digests` | The digests of both designs' synthesized netlists and final DEFs, written into release/1.7 |
| `make derivative-unchanged` | The derivative rebuilt, its synthesized netlist and final DEF against release/1.7 |
| `make block-unchanged` | The block rebuilt, its synthesized netlist and final DEF against release/1.7 (`block-unchanged-fails` shows a moved cell refused) |
| `make start-idle` | The proof that the core never decides a memory-test START while a beat waits in the skid buffer (`start-idle-fails` shows three damaged inputs refused) |
| `make ftl8-TARGET` | TARGET for the eight-lane derivative, in build/ftl8 (`ftl8-finish`, `ftl8-equiv`, `ftl8-signoff-run`, `ftl8-views`, `ftl8-abstract-compare`, `ftl8-model-budgets`, `ftl8-loop-report`, `ftl8-spare-inventory`, `ftl8-frozen-start`, `ftl8-metal-signoff`, `ftl8-mbist-signoff`, `ftl8-mbist-faults`, `ftl8-lanes-fails` and the rest) |
| `make signoff-ftl8` | The derivative from a clean checkout: its top and bench against the block's, its bench checks at eight lanes, the layout, the project's checks, its views and their checks, its loop report, its whole sign-off run, macro power, the whole run of its memory-test window and of its metal revision (each with the release bars), then both designs' digests |
| `make picture-ftl8` | doc/layout_ftl8.png, the derivative's layout with each lane's registers marked |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run, the macro power comparison, the whole run of the memory-test window and the metal revision's own sign-off run, each with the release bars; each sign-off run passes only on SIGNOFF PASS |

Every stage of the flow is redone only when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.
