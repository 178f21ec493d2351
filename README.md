# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Routed block without the supply nets and fill](runs/routed.png)

The picture shows the routed block of run 013: the six weight macros W0 to W5
along the north and the upper sides, C0 and C1 below them, C2 and S in the
south centre, and the standard cells in the channel between them. The placed
block, with its registers coloured by unit, is in `runs/placed.png`.

## Targets and results

Figures marked "sign-off" come from the full `signoff run` of run 013 (commit
026b8c8, the layout of the frozen RTL through the ECO, Vt swap and final
stages; its recorded figures are in `runs/signoff.csv`). The others are the
flow's own timing or the project's own checks.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | +0.07 ps (sign-off) | runs/013 | 026b8c8 |
| Hold, func, all corners | WNS >= 0 at sign-off | met at SS and TT; -1.3 ps at FF at one SRAM input (sign-off) | runs/013 | 026b8c8 |
| Scan shift clock | 100 MHz, setup and hold met | setup met, output hold met; hold -62.6 ps SS on 86 endpoints into the register port (sign-off) | runs/013 | 026b8c8 |
| Clock tree | slew at most 60 ps at TT, port registers within 50 ps of the mean | slew 125.7 ps at 37 registers; port skew 56.9 ps at one register at SS (sign-off) | runs/013 | 026b8c8 |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles | runs/013 | 026b8c8 |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles | runs/013 | 026b8c8 |
| Size | about 50,000 cells | 50,018 cells after synthesis, 54,675 placed after routing | runs/013 | 026b8c8 |
| Starting utilization, outline | 56%, width to height 4:5 | 55.83%, core 193.104 x 241.920 um (0.798); 58.7% after routing | runs/013 | 026b8c8 |
| Vt mix, final database | SLVT at most 32%, RVT at least 35% | SLVT 7.6%, LVT 2.9%, RVT 89.5% | runs/013 | 026b8c8 |
| TT standard-cell leakage | reported for the first closed and the final database | 89.6 uW before the Vt swap (SLVT 15.4%), 49.1 uW on the final database (`make vt-leakage`) | runs/013 | 026b8c8 |
| Hold buffers at SRAM inputs (R8) | fixed at shared roots | 63 buffers; +10.1 ps FF after global routing; -1.3 ps at one C0 input, FF (sign-off) | runs/013 | 026b8c8 |
| Static IR drop | at most 3% per rail | VDD 0.998%, VSS 1.095% (sign-off) | runs/013 | 026b8c8 |
| Power, workload | reported | 104.6 mW at TT, 94.4 mW of it in the SRAMs (sign-off) | runs/013 | 026b8c8 |
| DRC, LVS, routing | clean | clean: 258 rules, no marker; no open or short (sign-off) | runs/013 | 026b8c8 |
| Bench, mutants, coverage | all runs, 26 of 30, 90% | 10 of 10 runs, 27 of 30 and 18 of 20, 99.7% lines and 98.6% branches (sign-off) | runs/013 | 026b8c8 |
| Gate-level simulation, equivalence | pass | pass on both netlists from four starts; final netlist proved equal to the synthesized one (sign-off) | runs/013 | 026b8c8 |
| Netlist against RTL | pass | pass at every register (sign-off) | runs/013 | 026b8c8 |

With 16 lanes the specification's latency bound is 3,072 + 400 = 3,472
cycles. The locked goals of 1,936 cycles are for 32 lanes, so they stand open
in `signoff/pending` (runs/000 gives the choice of lanes).

## RTL freeze

The RTL is frozen as of commit 96bfe29. That commit makes the one RTL change
that the full sign-off run of run 012 called for, from its line "fail
registers: 1 of 7688 registers' next states differ from the RTL:
u_sequencer.tap_last_q": `current_last_tap` keeps only bits 8:5 in a
register, and its low five bits are the constant 5'b11111, since a layer's
taps come in whole blocks of 32. On this RTL the bench, coverage, mutants,
gate-level simulation, structure, size, crossings, equivalence and the
netlist-against-RTL check pass (run 013).

The 56% starting utilization and the 4:5 outline give a core of 193.104 x
241.920 um (46,715.7 um2) and a die of 201.744 x 250.560 um (50,549.0 um2),
with a 4.32 um margin on every side. Synthesis of the frozen RTL gives
55.83% at this outline. The outline is fixed and does not grow.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at full
size (frozen), the testbench with its mutant and coverage bars, the
constraints of both modes, and the flow from synthesis to GDS and the
hand-off views: placement with port buffers, the clock tree with the
`reg_clk` root chain, repair after the tree, shift-mode hold repair, global
and detailed routing (clean), antenna check, fill, the ECO (its route is now
clean), the Vt swap and the final database. On that layout sign-off passes
DRC, LVS, routing, the power grid, IR drop, power, crossings, equivalence,
netlist against RTL, gate-level simulation, constraints, electrical rules
and functional setup.

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS
verdict signs the block off.

Open: the block is not signed off. The full run of run 013 ends in SIGNOFF
FAIL only because it found pending rows that no longer fail and new misses
that were not yet pending; with `signoff/pending` brought up to date, every
failing item stands there with its figure:

- Shift-mode hold into the register port: -62.6 ps at SS on 86 endpoints.
  The `reg_clk` root chain was sized on placement estimates, and the routed
  `clk` tree comes out faster. The ECO stage now recentres the chain on
  the extracted parasitics. The flow's own shift-mode timing does not see
  these paths, so only sign-off judges them (runs/013).
- Clock slew at TT: 125.7 ps at 37 registers behind four leaf buffers that
  the tree builder left 70 to 89 um from their registers. The ECO stage now
  moves such leaf buffers to their registers.
- Port skew: one scan-port register clocked 56.9 ps after the mean at SS.
- Functional hold: -1.3 ps at one SRAM input at FF.
- The locked latency and hop goals are for 32 lanes.

`make signoff` ran in one piece on the build folder of `make final`, not
from a clean checkout.

Known weaknesses: the flow's own shift-mode timing and its clock report do
not agree with sign-off on registers behind clock gates (runs/013), so the
flow's shift-mode figures are not sign-off's; about 2,900 hold buffers sit on
scan shift paths, since the chains are not ordered by clock leaf; five
mutants survive without a test that could see them (doc/verification.rst).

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
| `make signoff` | `make final views`, the full `signoff run`, then the own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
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
