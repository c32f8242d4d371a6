# Bunburia-FTL

Bunburia-FTL is the dual-cell Doppler and sampling-clock-offset tracking loop of a 5G handset modem,
built as one flat hard macro, `bunburia_ftl`, on the ASAP7 kit. It takes pilot resource elements from the
shared FFT on a 256-bit AXI4-Stream, separates the serving and target cells' channel estimates by an
exact 2x2 solve per pilot pair, correlates each estimate with the previous pilot symbol in eight lanes
backed by eight history SRAMs, removes the predicted phase ramp, and closes a proportional-integral loop
per cell for the frequency and timing words of the front end. `core_clk` runs at 1474.56 MHz and the
register ring at 200 MHz.

![Routed layout](doc/layout.png)

## Status

The design is signed off. `make signoff` in a fresh clone of commit 0ad9328 (run R09) rebuilt the
design from the committed files, passed every one of the project's own checks, and the whole
sign-off run gave SIGNOFF PASS with 29 checks passed and the rest not applicable (see runs/). Every
commit since 0074a80 rebuilds the same layout, byte for byte. The RTL is frozen at commit
d0f93dd and the outline at a core of 147.15 x 221.40 um, fixed from its synthesized area.

What is closed: timing in func and shift at SS and FF, port budgets, clock skew and slew, crossings,
equivalence (final netlist against the synthesized netlist and the RTL), gate simulation, coverage,
mutants, DRC, LVS, routing, grid, IR drop, power, the bench's throughput and latency goals, the layout
checks (outline, pins, macros, M7 reservation, SLVT share, chains) and the scan shift simulation.

What is open, in signoff/pending: the size is 104,473 placed cells against the plan's 80,000, because
the 410-cycle symbol needs all eight lanes and the rotators and angle units came out larger than
estimated; and the SRAM clock pins arrive 25 to 30 ps after their lane registers instead of ahead of
them. IR drop and power rest on the SRAM powers that the specification gives (2.0 and 1.2 mW per macro)
and on a typical-only SRAM timing model, so those figures are estimates. The DRC deck ran on 69 of the
345 windows of the die, which is the sign-off command's sample.

The table below compares each target of the specification with the figure measured on the design.
The runs named are recorded in runs/. R08 and R09 are whole sign-off runs on the layout that the
current commit rebuilds (R09 from a clean checkout), and R06 is the flow run that made it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk, setup at SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | 1474.56 MHz (0.678168 ns) | +18.2 ps slack | R08 |
| Hold at FF, 8 ps uncertainty | no negative slack | +6.8 ps (func and shift) | R08 |
| ring_clk, asynchronous | 200 MHz | met | R08 |
| Shift mode, every chain | 100 MHz | +7,033 ps setup at SS | R08 |
| Pilot stream input delay | 270 ps | met (in the setup figure) | R08 |
| Front-end word output delay | 370 ps | met | R08 |
| Equalizer status output delay | 305 ps | met | R08 |
| Ring ports | 2.5 ns | met | R08 |
| Clock skew at the port registers | 5% of the period or 30 ps | 6.1 ps | R08 |
| Loop latency, last beat to both cells' words | at most 40 cycles | 38 cycles in every bench run | R08 |
| 273-RB symbol, first to last accepted beat | at most 410 cycles | 410 cycles | R08 |
| SLVT cells | at most 28% | 7.0% of placed cells | R06, check-layout |
| Outline | 2:3 at 62% starting utilization | 147.15 x 221.40 um core, 62.0% at floorplan, 68.6% routed | R08 |
| Pin sides | pilot west, fe/eq east, ring, scan, clocks south | as specified | R06, check-layout |
| Signal layers and M7 reservation | M1 to M7, every third M7 track free, M8 and M9 power | no signal above M7, no shape on a reserved track | R08, check-layout |
| Static IR drop per rail | at most 3% | 0.89% (5.6 mV), estimate | R08 |
| DRC and LVS | no error beyond a stock block | 0 violations, LVS clean | R08 |
| Full scan and clock gating | every flop but the synchronizers | 20 chains (19 of 729 or 730 in core_clk, 837 in ring_clk), shift simulation passes | R06 |
| Size (plan) | about 80,000 placed cells | 104,473 placed (95,028 synthesized) | R08, open |
| Power at the workload | | 109.5 mW (70.2 mW of it the SRAMs' stated power) | R08 |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | The specification (plan.rst, interface.rst), the design review, the loop report |
| model/ | The bit-exact reference model and the generator of the test cases |
| rtl/ | The SystemVerilog RTL, one module per file |
| tb/ | The self-checking testbench, its models of the macros and the clock gate |
| tests/ | The model's own tests and the generated cases of the bench |
| constraints/ | The constraints of the func and shift modes, and the layout flow's copy |
| flow/ | The layout flow, one Tcl script per stage |
| scripts/ | Checks, reports, views and the GDS merge |
| signoff/ | The sign-off configuration, the locked limits and the pending list |
| runs/ | The table of runs and a record of each run that decided something |
| tools/ | Everything that names the team's tools: command lines, the synthesis script, their versions |

## Use

Required: the sign-off command `signoff` (the project's sign-off), OpenROAD, KLayout, Verilator, Python 3
with numpy and pytest, and the team's synthesis, layout, simulation and equivalence tools listed in
tools/README.rst. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, the flow to detailed routing with its checks, the early constraint check, layout checks and equivalence |
| `make finish` | Synthesis, floorplan, placement, clock trees, routing, fill and the GDS in build/pnr |
| `make views` | The hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make loop-report` | The single-cycle loop report, doc/loop_report.rst |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run; passes only on SIGNOFF PASS |

Every stage of the flow is redone only when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.
