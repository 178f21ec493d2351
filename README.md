# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Routed block without the supply nets and fill](runs/routed.png)

The routed block of run 027, release 1.1 (final database, supply nets, fill
and taps hidden), north up, 201.744 x 250.560 um. The outer line is the die and the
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

The placed block of run 019 (`runs/placed.png`) and the final database of
run 027 (`runs/027/units_final.png`) show the registers of eight units, with
the ten macros outlined:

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

Release 1.1 is the layout of run 027, built from an empty build folder by
commit 631c8eb with `make signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--record`.
It adds the CLIP register (0x0004, the count of output samples that the
overlap-add saturated, modulo 65,536), sets `INFO.REVISION` to 1, and mends
two faults of release 1.0's RTL:

- A `RESIDUAL` layer followed by another `RESIDUAL` layer whose last block of
  32 taps issued while the first one drained added the second layer's taps as
  its residual input. The drain now holds a group's 256 residual bits from the
  group's end (`tcn_drain.v`).
- A core reset cut the register port's acknowledge into a pulse as short as
  one `clk` cycle, so whether an access in flight completed or was served
  again depended on the phase of `reg_clk`. The acknowledge now stays a level
  through a core reset: an access that the core served before the reset acts
  completes with that result, and any other is served once after the clear
  (`tcn_regport.v`, doc/interface.rst, "Resets").

Release 1.1 is signed off: the recorded `signoff run` of run 027 gave
SIGNOFF PASS with 28 groups passed, the rest having nothing to judge
(`frozen`, `antenna`, `rebuilt`, `levels`, `faults`, and `record`, which
that run wrote). The own checks passed (scan shift through all 24 chains,
four-state reset, Vt shares and leakage, clock report), and `make handoff`
gathered the hand-off folder. `make release` on the same build then gave SIGNOFF PASS
with the release bars (29 passed, `record` among them).

Release 1.0 is the layout of run 020, built by commit a22550f and signed off
there and again in runs 024 and 026. It carries both faults above, and its
figures are in runs/020. Release 1.1 was first made as an ECO on release
1.0's routed database (runs 022 to 026). Because the two mends change release
1.0's logic, release 1.1 is now laid out from its own RTL instead, in the same
core outline. The ECO's patches (`eco/`), stages (`flow/eco.mk`), scripts
(`flow/clip_*.tcl`, `flow/eco_wires.tcl`) and
configuration (`signoff/blustery_tcn_clip.toml`) stay in the tree outside the
build and CI; they run at commit f720f1f. A release is named here by the
commit that its run built, and the repository carries no tags.

On this machine (15 cores, 47 GB, AMD EPYC) release 1.1's flow took 1 h 50 min (the sum of
`build/flow/stage_usage.tsv`)
from an empty build folder at 10 threads in run 027, detailed routing 55 min
of it, and its sign-off run 22 min. The largest process took 26.3 GB
in detailed routing, 27.1 GB in the timing ECO and 31.8 GB in the fill
stage's check of the routed wires, so two such stages cannot run side by
side. A host of the same kind can take twice as long overall and three times
as long in detailed routing (runs 021, 025 and 026: release 1.0's flow took
4 h 41 min on such a host). Each long stage's time-out is at least 2.5 times
its time in run 020, and detailed routing goes on past it while its
violation count falls (runs/021). Per-stage times and peaks are in
`build/flow/stage_usage.tsv` and in runs/027.

## Targets and results

Figures marked "sign-off" come from the recorded `signoff run` of run 027,
whose recorded figures are in `runs/signoff.csv`. The others are the flow's
own timing or the project's own checks of the same build.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | +6.2 ps (sign-off) | runs/027 | 631c8eb |
| Hold, func, all corners | WNS >= 0 at sign-off | +9.9 ps SS, +8.5 ps TT, +0.6 ps FF (sign-off) | runs/027 | 631c8eb |
| Scan shift clock | 100 MHz, setup and hold met | setup +4.52 ns SS; hold +6.8 ps SS, +10.1 ps TT, +0.6 ps FF (sign-off) | runs/027 | 631c8eb |
| Clock tree | slew at most 60 ps at TT, port registers within 50 ps of the mean | slew 52.5 ps (at a CLIP counter flop); port skew 37.4 ps at SS on `clk`, 9.2 ps on `reg_clk` (sign-off) | runs/027 | 631c8eb |
| Clock insertion delay and skew | reported | mean latency at SS: clk 419.3 ps, reg_clk 454.3 ps (flow); clk registers 382.4 to 522.5 ps late at SS (spread 140.2 ps), SRAMs 344.3 to 401.8 ps, reg_clk registers 471.6 to 486.4 ps (`make clock-report`) | runs/027 | 631c8eb |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles (sign-off) | runs/027 | 631c8eb |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles (sign-off) | runs/027 | 631c8eb |
| Die area | at most 50,549 um2 | 50,549.0 um2, die 201.744 x 250.560 um (sign-off) | runs/027 | 631c8eb |
| Size | about 50,000 cells | 50,206 cells after synthesis, 53,326 standard cells in the final database (sign-off, `make vt-leakage`) | runs/027 | 631c8eb |
| Starting utilization, outline | 56%, width to height 4:5 | 56.01%, core 193.104 x 241.920 um (0.798); 58.7% after routing (`make clock-report`) | runs/027 | 631c8eb |
| Vt mix, final database | SLVT at most 32%, RVT at least 35% | SLVT 5.7%, LVT 2.8%, RVT 91.5% (`make vt-leakage`) | runs/027 | 631c8eb |
| TT standard-cell leakage | reported for the first closed and the final database | 72.8 uW before the Vt swap (SLVT 12.4%), 38.5 uW on the final database (`make vt-leakage`) | runs/027 | 631c8eb |
| Hold buffers | reported | 409 from the flow's hold repairs (219 after the tree, 128 on shift paths, 62 at SRAM C0's write data in the timing ECO) and 9 SRAM hold buffers; hold at SRAM inputs +0.6 ps FF (flow) | runs/027 | 631c8eb |
| Static IR drop | at most 3% per rail | VDD 0.998%, VSS 1.096% (sign-off) | runs/027 | 631c8eb |
| Power, workload | reported | 104.6 mW at TT (sign-off) | runs/027 | 631c8eb |
| DRC, LVS, routing | clean | clean: 258 rules on 110 of the die's 546 windows, no judged marker (58,541 markers in 15 rules that stock blocks break too are not judged); no open or short on 54,478 signal nets (sign-off) | runs/027 | 631c8eb |
| Bench, mutants, coverage | all runs, 85% and 70% of mutants, 90% | 12 of 12 runs, 29 of 30 and 20 of 20, 99.7% lines and 98.9% branches (sign-off) | runs/027 | 631c8eb |
| Gate-level simulation, equivalence | pass | pass on both netlists from four starts; final netlist proved equal to the synthesized one (sign-off) | runs/027 | 631c8eb |
| Netlist against RTL | pass | pass at every register, 7,956 (sign-off) | runs/027 | 631c8eb |
| Scan chains | 24 chains, each beginning and ending on `clk` | 24 chains of 330 or 331 flops, 7,937 scan flops, shifted through in simulation (`make own-checks`) | runs/027 | 631c8eb |

Release 1.0's figures, from run 020 at commit a22550f, are in
runs/020_signoff_pass.rst.

## RTL

The RTL was frozen at commit 96bfe29 for release 1.0. Release 1.1 changes it
in three commits: b8d1dec merges the CLIP counter and its decode, a21b6a0
and 836c236 mend the drain's residual input and the register acknowledge.
The bench checks both mends (`arith` runs the residual case, `core_reset`
sweeps a core reset over every cycle of a register access at eight `reg_clk`
settings), and both runs fail on the RTL before the mends
(doc/verification.rst).

The core outline is fixed at 193.104 x 241.920 um (46,715.7 um2), with a die
of 201.744 x 250.560 um (50,549.0 um2) and a 4.32 um margin on every side, set
at the RTL freeze from 56% utilization at width to height 4:5. The floorplan
stage takes it as given. Release 1.1's netlist gives 56.01% at this outline
(55.83% for release 1.0).

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL of
release 1.1, the testbench with its mutant and coverage bars, the constraints
of both modes, the flow from synthesis to GDS, the views and the hand-off
folder. Release 1.1 passes every sign-off group, the release bars, the own checks and
the hand-off check in run 027.

Open or weak:

- The margins are thin: functional setup +6.2 ps at SS (the sequencer's
  activation into the MAC products) and hold +0.6 ps at FF (write data into SRAM C1), runs/027.
- The per-layout tables of doc/integration.rst (port timings from the
  Liberty, clock latencies, scan chain lists, power) are still run 020's,
  and say so. Release 1.1's hand-off folder holds its own views, which
  those tables have not yet been refreshed from. `make scan-hops` was not
  run on run 027.
- The timing ECO splits wide nets on failing paths after routing (two nets,
  12 buffers in run 027). The cause, a decode net of 140 loads on the
  register read path, is better met at placement by a fanout limit; that
  needs a new placement and route and has not been tried.
- Two mutants survive that no sequence at the ports can tell from the
  design (the drain's read tag of S, S's chip enable held on), as
  doc/verification.rst explains; the last mutant run drew one of them.
- The core reset sweep covers CTRL and CLIP accesses, not weight or
  parameter accesses, and avoids coincident clock edges
  (doc/verification.rst, "What is not covered").
- The average power at one hop a millisecond rests mostly on the
  typical-only SRAM models and has no idle simulation behind it.
- The M2 violations of release 1.0's first routing pass, and what a future
  base layout would change for them, are in runs/021.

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
| `make final` | clock tree, routing, antennas, fill, timing ECO, Vt swap, final database and GDS |
| `make views` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | from an empty build folder: `make final views`, then the `signoff run`, the own checks and `make handoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | the release bars, `signoff run --release`, on a build whose figures `runs/signoff.csv` records |
| `make handoff` | gathers `build/handoff/`: GDS, LEF, Liberty of each corner, netlist, SPEF, each mode's SDC as the tool writes it, and the Vt and leakage report, with checksums and the commit |
| `make check-floorplan` | holds the placed block to the floorplan and scan targets |
| `make own-checks` | scan shift, four-state reset, Vt shares and leakage, clock report |
| `make scan-hops` | hold buffers on the scan chains, by what each hop's flops share |
| `make worst-paths RUN=NNN` | excerpts of the worst paths and of the global route congestion into `runs/NNN/` |
| `make stage-test` | the stage runner's time-outs and progress watch |
| `make route-probe`, `make padding-probe`, `make m2-probe` | the router's first pass mapped against cell density, a padded placement taken to global route, and the global route again with another M2 margin (runs/021) |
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
