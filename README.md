# Bunburia-FTL

Bunburia-FTL is the dual-cell Doppler and sampling-clock-offset tracking loop of a 5G handset modem,
built as one flat hard macro, `bunburia_ftl`, on the ASAP7 kit. It takes pilot resource elements from the
shared FFT on a 256-bit AXI4-Stream, separates the serving and target cells' channel estimates by an
exact 2x2 solve per pilot pair, correlates each estimate with the previous pilot symbol in two
correlator lanes backed by eight history SRAMs, removes the predicted phase ramp, and closes a
proportional-integral loop per cell for the frequency and timing words of the front end. `core_clk`
runs at 1474.56 MHz and the register ring at 200 MHz.

![Routed layout](doc/layout.png)

## Targets and measured figures

The table below compares each target of the specification with the figure measured on the design.
Unless a row says otherwise, the figures come from run R12, the whole sign-off run with `--record`
on the layout that commit 86f5da5 builds (runs/). The release run R13 repeated them from a clean
clone of the release commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup at SS (0.63 V, 100 C), 5% OCV, 20 ps uncertainty | 1474.56 MHz (0.678168 ns) | +15.0 ps slack | R12 |
| Hold at FF, 8 ps uncertainty | no negative slack | +5.4 ps (func and shift) | R12 |
| ring_clk, asynchronous | 200 MHz | met | R12 |
| Shift mode, every chain | 100 MHz | +6,942 ps setup at SS | R12 |
| Pilot stream input delay | 270 ps | met (in the setup figure) | R12 |
| Front-end word output delay | 370 ps | met, +93.7 ps | R12 |
| Equalizer status output delay | 305 ps | met | R12 |
| Ring ports | 2.5 ns | met | R12 |
| Clock skew at the port registers | 5% of the period or 30 ps | 14.4 ps | R12 |
| Loop latency, last beat to both cells' words | at most 40 cycles at every lane count | 40 cycles in every bench run (LANES = 2) | R12 |
| 273-RB symbol, first to last accepted beat, times LANES | at most 3287 | 1637 cycles x 2 = 3274 | R12 |
| Lane runs at 2 to 8 lanes, latency and pace | 40 cycles, 3287 | 38 to 40 cycles, 3270 to 3280 | R10 |
| SLVT cells | at most 28% | 8.6% of placed cells | R12, check-layout |
| Outline | 2:3 at 62% starting utilization | 138.62 x 208.44 um core, 61.8% at floorplan, 68.9% routed | R12 |
| Pin sides | pilot west, fe/eq east, ring, scan, clocks south | as specified | R12, check-layout |
| Signal layers and M7 reservation | M1 to M7, every third M7 track free, M8 and M9 power | no signal above M7, no shape on a reserved track | R12, check-layout |
| Static IR drop per rail | at most 3% | 0.79% (5.0 mV), estimate | R12 |
| DRC and LVS | no error beyond a stock block | 0 violations, LVS clean | R12 |
| Full scan and clock gating | every flop but the synchronizers | 20 chains, shift simulation passes | R12, scan-sim |
| Size | about 80,000 placed cells, LANES nearest that size | LANES = 2: 87,406 placed (77,657 synthesized), the nearest of 2 to 8 lanes | R12, R10 |
| Power at the workload | | 94.0 mW, estimate (70.0 mW of it the SRAM macros) | R12 |

## Release 1.0

Release 1.0 is commit c9aa7da. In a fresh clone of it, with an empty build folder and an empty
HOME, `make signoff` rebuilt everything, every one of the project's own checks passed, and the whole
sign-off run gave SIGNOFF PASS (28 checks passed, the record included) in 41 minutes. The run
`signoff run signoff/bunburia_ftl.toml --release` on that build then gave SIGNOFF PASS as well
(run R13, runs/r10-release.rst). Release 1.0 is signed off.

## Status

The design is signed off at LANES = 2. The whole sign-off run R12 gave SIGNOFF PASS with
28 checks passed and the rest not applicable, and every one of the project's own checks passes
(scan shift simulation, four-state reset run, equivalence of the final netlist, views, layout checks).
The RTL was frozen at commit b1bbbb8, and the outline was fixed then from its synthesized netlist:
a core of 138.62 x 208.44 um and a die of 140.78 x 210.60 um.

LANES is set by the specification's size rule: every count from 2 to 8 was synthesized and placed
(R10), and two lanes give the placed design nearest 80,000 cells with every limit met. At 86,558
placed cells in R10 it is still 8% over the planned size, because the rotators and angle units came
out larger than the plan's first estimate. The design was neither padded nor cut to reach 80,000.

Estimates and limits of the sign-off: IR drop and power rest on the SRAM powers that the specification
gives (2.0 and 1.2 mW per macro) and on a typical-only SRAM timing model. The DRC deck ran on the sign-off
command's sample of windows. The sign-off command's netlist-against-RTL comparison left 1,004 of
41,999 compare points of the lanes' multipliers to 20,000 random cycles rather than a proof; the
equivalence check of the project (`make equiv`) proves the final netlist against the RTL in full.
No item is open, so the project has no signoff/pending list.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | The specification (plan.rst, interface.rst), the integration notes, the design review, the loop report |
| model/ | The bit-exact reference model and the generator of the test cases |
| rtl/ | The SystemVerilog RTL, one module per file |
| tb/ | The self-checking testbench, its models of the macros and the clock gate |
| tests/ | The model's own tests and the generated cases of the bench |
| constraints/ | The constraints of the func and shift modes, and the layout flow's copy |
| flow/ | The layout flow, one Tcl script per stage, the timing and functional ECO stages included |
| scripts/ | Checks, reports, views and the GDS merge |
| signoff/ | The sign-off configuration and the locked limits |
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
| `make ci` | The test command: model tests, bench, coverage and mutants, lane runs, the refusal checks of the bench and its assertions, the history-hold proof, the layout through the ECO stages with their checks, the early constraint check, layout checks and equivalence |
| `make frozen-start` | The release 1.0 layout, rebuilt once from its own commit in build/release-1.0 |
| `make finish` | Synthesis, the functional ECO from the release 1.0 layout to the current RTL, two timing rounds, fill and the GDS in build/pnr (`LAYOUT_START=fresh` lays the RTL out again from the floorplan) |
| `make eco-report` | Cells added, removed, resized and moved, nets rerouted and timing, against release 1.0 |
| `make views` | The hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of func and shift |
| `make loop-report` | The single-cycle loop report, doc/loop_report.rst |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run; passes only on SIGNOFF PASS |

Every stage of the flow is redone only when the content of its inputs changes. `build/` may be a link to a
folder outside the checkout.
