# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Routed block without the supply nets and fill](runs/routed.png)

The picture shows the routed block of run 012: the six weight macros W0 to W5
along the north and the upper sides, C0 and C1 below them, C2 and S in the
south centre, and the standard cells in the channel between them. The placed
block, with its registers coloured by unit, is in `runs/placed.png`.

## Targets and results

Figures marked "sign-off" come from a full `signoff run` (run 012: the routed
block of commit cf70a97 without the ECO, since the ECO's route did not come
out clean; its recorded figures are in `runs/signoff.csv`). The others are the
flow's own timing or the project's own checks.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | -12.5 ps at one endpoint (sign-off) | runs/012 | cf70a97 |
| Hold, func, all corners | WNS >= 0 at sign-off | -20.2 ps SS, -2.9 ps TT, -3.6 ps FF on 3, 2 and 12 endpoints (sign-off) | runs/012 | cf70a97 |
| Scan shift clock | 100 MHz, setup and hold met | setup met; hold -232.8 ps on up to 63 endpoints and output hold -126.3 ps on 34 outputs, all from the early `reg_clk` tree (sign-off) | runs/012 | cf70a97 |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles | runs/012 | cf70a97 |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles | runs/012 | cf70a97 |
| Size | about 50,000 cells | 50,256 cells after synthesis, 54,766 placed after routing | runs/012 | cf70a97 |
| Starting utilization, outline | 56%, width to height 4:5 | 55.88%, core 193.104 x 241.920 um (0.798); 58.8% after routing | runs/006, runs/012 | d422975, cf70a97 |
| Vt mix, final database | SLVT at most 32%, RVT at least 35% | SLVT 5.9%, LVT 3.1%, RVT 90.9% | runs/012 | cf70a97 |
| TT standard-cell leakage | reported for the first closed and the final database | 74.9 uW on the first routed database (SLVT 12.4%), 40.3 uW on the final one after the Vt swap (`make vt-leakage`) | runs/012 | cf70a97 |
| Hold buffers at SRAM inputs (R8) | fixed at shared roots | 63 buffers; -1.2 ps at two C1 inputs, FF (sign-off) | runs/011, runs/012 | cf70a97 |
| Static IR drop | at most 3% per rail | VDD 0.997%, VSS 1.095% (sign-off) | runs/012 | cf70a97 |
| Power, workload | reported | 104.6 mW at TT, 94.4 mW of it in the SRAMs (sign-off) | runs/012 | cf70a97 |
| DRC, LVS, routing | clean | clean: 258 rules, no marker; no open or short (sign-off) | runs/012 | cf70a97 |
| Bench, mutants, coverage | all runs, 26 of 30, 90% | 10 of 10 runs, 27 of 30 and 18 of 20, 99.7% lines and 98.6% branches (sign-off) | runs/012 | cf70a97 |
| Gate-level simulation, equivalence | pass | pass on both netlists from four starts; final netlist proved equal to the synthesized one (sign-off) | runs/012 | cf70a97 |
| Netlist against RTL | pass | fails at one register, `u_sequencer.tap_last_q` (sign-off) | runs/012 | cf70a97 |

With 16 lanes the specification's latency bound is 3,072 + 400 = 3,472
cycles. The locked goals of 1,936 cycles are for 32 lanes, so they stand open
in `signoff/pending` (runs/000 gives the choice of lanes).

## RTL freeze

The RTL is frozen as of commit d422975. At that RTL the bench, coverage,
mutants, gate-level simulation from random starts, structure, size and
crossings checks pass, and placement meets timing in both modes. The 56% starting utilization
and the 4:5 outline give a core of 193.104 x 241.920 um (46,715.7 um2) and a
die of 201.744 x 250.560 um (50,549.0 um2), with a 4.32 um margin on every
side. This outline is fixed and does not grow.

The full sign-off run on the layout (run 012) calls for one more RTL change,
from its line "fail registers: 1 of 7688 registers' next states differ from
the RTL: u_sequencer.tap_last_q": `current_last_tap` is to hold only bits 8:4
in a register, with bits 3:0 constant 1. It keeps the behaviour and has not
been made yet, so the freeze stays at d422975 until that change lands with a
new synthesis and layout.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at full
size (frozen), the testbench with its mutant and coverage bars, the
constraints of both modes, and the flow from synthesis to GDS: placement, the
clock tree, global and detailed routing (clean, run 011), antenna check, fill,
the Vt swap and the final database. On that layout sign-off passes DRC, LVS,
routing, the power grid, IR drop, power, crossings, equivalence with the
synthesized netlist, gate-level simulation, clocks and constraints.

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS
verdict signs the block off.

Open: the block is not signed off. The recorded run of run 012 ends in
SIGNOFF OPEN, with rtl, slack, electrical and goals open, and every failing
item stands in `signoff/pending` with its figure:

- The ECO stage's incremental route ends with 990 spacing violations between
  gated clock roots and the supply rails on M1 and M2, wires that the first
  route and sign-off accept (runs/011). The stage then abandons the ECO, so
  its setup, hold and slew repair is not in the layout. The cause is the
  clock tree's double-spacing rule, which a second route applies to the pin
  stubs that the first route wrote without it. Clearing that rule before the
  ECO route is the next step, and has not run yet.
- In shift mode the `reg_clk` tree reaches its registers about 310 ps before
  the `clk` tree, which breaks hold from the register port into the core and
  at `reg_rdata`. Its root is to be balanced to the `clk` tree.
- 13 ports meet logic with no buffer between.
- The proof finds `u_sequencer.tap_last_q` different from the RTL, because
  synthesis ties the low four bits of `current_last_tap`, which always load
  1, to a constant. The RTL change that removes them needs a new synthesis
  and layout.
- The locked latency and hop goals are for 32 lanes.

The hand-off views of the routed block (`make views`) were written in run 012's
build folder only, and `make signoff` from a clean checkout has not run in one
piece: its ECO stage alone takes about 50 minutes before it is abandoned.

## Building

You need these tools on the PATH: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is the one
installed with OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make model-test` | self-tests of the reference model |
| `make check-cases` | regenerates `tests/cases/` and compares |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make mutants` | the bench with coverage and mutants |
| `make place` | synthesis, floorplan, power grid, scan and placement, with timing reports |
| `make final` | clock tree, routing, antennas, fill, ECO, Vt swap, final database and GDS |
| `make views` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | `make final views`, the full `signoff run`, then the own checks |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make own-checks` | scan shift, four-state reset, Vt shares and leakage, clock report |
| `.ci/run` | what CI runs on every landing |

Build results go to `build/`. Every result is rebuilt from the committed
files, and a stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the network, arithmetic, memories,
  pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers and their behaviour
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the test plan
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
