# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Routed block without the supply nets and fill](runs/routed.png)

The routed block of run 017 (final database, supply nets, fill and taps
hidden), north up, 201.744 x 250.560 um. The outer line is the die and the
inner one the core. Along the north edge, from west to east, lie the weight
macros W0, W4 and W5 (back to back) and W2, with routing channel A between W0
and W4 and channel B between W5 and W2. W1 and then C0 sit below W0 on the
west edge, and W3 and then C1 below W2 on the east edge. The dense routing in
the centre, below W4 and W5 and between W1 and W3, is the MAC array (east)
and the layer sequencer (west), with the weight mux and its pipeline register
along the lower edge of W4 and W5. C2 and S sit in the centre south of the
array, with the tap gather and the requantizers around and east of them. The
south strip holds the PCM window (west), the register port (centre) and the
overlap-add (below S). The marks below the south edge are the four pin
groups, from west to east PCM in, `clk` and `rst_n`, the register port, and
the hop and PCM out ports. The scan pins are on the west edge below C0.

The placed block of run 019 (`runs/placed.png`) shows the registers of eight
units, with the ten macros outlined:

| Colour | Unit |
|---|---|
| green | MAC array (`u_mac_array`) |
| yellow | drain and requantizers (`u_drain`) |
| cyan | layer sequencer and descriptor table (`u_sequencer`) |
| magenta | PCM window (`u_window`) |
| red | weight store, read mux and pipeline register (`u_weight_store`) |
| dark green | tap gather (`u_tap_gather`) |
| purple | overlap-add and output buffer (`u_overlap_add`) |
| blue | register port (`u_regport`) |

## Status

The block is not signed off yet. The last full sign-off run is run 017
(commit 2c1b58f), which passed every group but `goals`, at that time
judged against limits that the lock has since corrected (runs/017). Since
then:

- The locked limits hold the 16-lane cycle bounds (3,472 cycles) and the
  die outline (50,549 um2), and `signoff/pending` is empty.
- The scan chains are ordered by clock gate, and every chain ends on a `clk`
  register (runs/018, 019): hold buffers fell from 3,089 to 932 at the
  placement stages, and setup at global route rose from -13.6 to -4.2 ps.
- Run 019 found three faults of the ECO stage, each fixed at its cause
  (runs/019). Run 020, a `make signoff SIGNOFF_FLAGS="--record --release"`
  from an empty build folder with all three fixes, is the run whose figures
  this README will carry.
- `make signoff` ends with `make handoff`, which gathers the hand-off folder
  with the Vt and leakage report (doc/integration.rst).
- The `spread` run and a full-hop latency check catch three of the five
  mutants that survived run 017 (29 of 30 and 19 of 20 on the frozen RTL);
  the other two cannot be seen at any port (doc/verification.rst).

## Results of run 017

Figures marked "sign-off" come from the full `signoff run` of run 017: the
layout of the frozen RTL that `make place-detail` and `make signoff` rebuilt
from an empty build folder in run 016 (flow of commit 14e03c3 up to fill),
with the ECO and later stages of commit 2c1b58f run again by `make signoff`;
its recorded figures are in `runs/signoff.csv`. The others are the flow's
own timing or the project's own checks.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | +4.6 ps (sign-off) | runs/017 | 2c1b58f |
| Hold, func, all corners | WNS >= 0 at sign-off | +15.1 ps SS, +8.9 ps TT, +1.5 ps FF (sign-off) | runs/017 | 2c1b58f |
| Scan shift clock | 100 MHz, setup and hold met | setup +4.74 ns SS; hold +15.1 ps SS, +8.9 ps TT, +1.5 ps FF; output hold met (sign-off) | runs/017 | 2c1b58f |
| Clock tree | slew at most 60 ps at TT, port registers within 50 ps of the mean | slew 49.2 ps; port skew 35.4 ps at SS (sign-off) | runs/017 | 2c1b58f |
| Clock insertion delay and skew | reported | mean latency at SS: clk 425.0 ps, reg_clk 485.0 ps (sign-off); clk registers 407.9 to 521.3 ps late at SS (spread 113.4 ps), SRAMs 341.3 to 407.7 ps, reg_clk registers 504.1 to 520.4 ps (`make clock-report`) | runs/017 | 9889520 |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles | runs/017 | 2c1b58f |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles | runs/017 | 2c1b58f |
| Size | about 50,000 cells | 50,018 cells after synthesis, 54,996 placed after routing | runs/017 | 2c1b58f |
| Starting utilization, outline | 56%, width to height 4:5 | 55.83%, core 193.104 x 241.920 um (0.798); 58.8% after routing | runs/016, 017 | 14e03c3 |
| Vt mix, final database | SLVT at most 32%, RVT at least 35% | SLVT 7.3%, LVT 3.0%, RVT 89.7% | runs/017 | 2c1b58f |
| TT standard-cell leakage | reported for the first closed and the final database | 86.3 uW before the Vt swap (SLVT 14.7%), 47.7 uW on the final database (`make vt-leakage`) | runs/017 | 2c1b58f |
| Hold buffers at SRAM inputs (R8) | fixed at shared roots | 62 buffers; +10.5 ps FF after global routing, +4.8 ps FF on the final database; func hold met at sign-off | runs/016, 017 | 2c1b58f |
| Static IR drop | at most 3% per rail | VDD 0.998%, VSS 1.095% (sign-off) | runs/017 | 2c1b58f |
| Power, workload | reported | 104.5 mW at TT, 94.4 mW of it in the SRAMs, 1.34 mW leakage (sign-off) | runs/017 | 2c1b58f |
| DRC, LVS, routing | clean | clean: 258 rules, no marker; no open or short (sign-off) | runs/017 | 2c1b58f |
| Bench, mutants, coverage | all runs, 26 of 30, 90% | 10 of 10 runs, 27 of 30 and 18 of 20, 99.7% lines and 98.6% branches (sign-off) | runs/017 | 2c1b58f |
| Gate-level simulation, equivalence | pass | pass on both netlists from four starts; final netlist proved equal to the synthesized one (sign-off) | runs/017 | 2c1b58f |
| Netlist against RTL | pass | pass at every register (sign-off) | runs/017 | 2c1b58f |

## RTL freeze

The RTL is frozen as of commit 96bfe29. That commit makes the one RTL change
that the full sign-off run of run 012 called for, from its line "fail
registers: 1 of 7688 registers' next states differ from the RTL:
u_sequencer.tap_last_q": `current_last_tap` keeps only bits 8:5 in a
register, and its low five bits are the constant 5'b11111, since a layer's
taps come in whole blocks of 32. On this RTL the bench, coverage, mutants,
gate-level simulation, structure, size, crossings, equivalence and the
netlist-against-RTL check pass (runs 013, 016 and 017).

The 56% starting utilization and the 4:5 outline give a core of 193.104 x
241.920 um (46,715.7 um2) and a die of 201.744 x 250.560 um (50,549.0 um2),
with a 4.32 um margin on every side. Synthesis of the frozen RTL gives
55.83% at this outline. The outline is fixed and does not grow.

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
| `make signoff` | `make final views`, the full `signoff run`, the own checks, then `make handoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make handoff` | gathers `build/handoff/`: GDS, LEF, Liberty of each corner, netlist, SPEF, each mode's SDC as the tool writes it, and the Vt and leakage report, with checksums and the commit |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make own-checks` | scan shift, four-state reset, Vt shares and leakage, clock report |
| `make scan-hops` | hold buffers on the scan chains, by what each hop's flops share |
| `make worst-paths RUN=NNN` | excerpts of the worst paths and of the global route congestion into `runs/NNN/` |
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
