# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Routed block without the supply nets and fill](runs/routed.png)

The routed block of run 020 (final database, supply nets, fill and taps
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

Release 1.0 is the layout of run 020, built by commit a22550f, and runs 023
and 024 (commit b6393d6, on a new machine) rebuilt it from an empty build
folder and signed it off again with the same recorded figures. Runs 025 and
026 (commits 5bb05a4 to db1ed32, whose release 1.0 stages are the same, on a
host about three times slower in detailed routing) rebuilt it once more
from an empty build folder in 4 h 41 min, and run 026's `make signoff` gave
SIGNOFF PASS again with the same recorded figures, with its own checks and
hand-off passing (runs/026). Release 1.1 adds a counter of clipped output
samples (register CLIP at 0x0004) as an ECO on release 1.0's final
database; `make signoff` builds it together with release 1.0, and it is not
signed off yet: its detailed route leaves 64 violations (section "Release
1.1"). A release is named here by the commit that its run built, and the
repository carries no tags.

Release 1.0 is signed off: the recorded `signoff run` of run 020 gave
SIGNOFF PASS with 28 groups passed, the rest having nothing to judge
(`frozen`, `antenna`, `rebuilt`, `levels`, `faults`, and `record`, which that
run wrote). `make release` on the same build then gave SIGNOFF PASS with the
release bars (29 passed, `record` among them). The own checks passed (scan
shift through all 24 chains, four-state reset, Vt shares and leakage, clock
report), and `make handoff` gathered the hand-off folder and passed its
checksum check.

Run 020 is one `make signoff` from an empty build folder. It started in a
clean clone at commit 29f697e, and during its detailed routing, before the
ECO stage, the clone's checkout was moved to commit a22550f, which changes
only the ECO stage's reading of the shift hold window (runs/019, fault 3)
and files of the hand-off. Every stage before the ECO has the same inputs at
both commits and repeats exactly at 8 threads. The sign-off command's
`--record` and `--release` cannot go in one run, so `signoff run --record`,
`make handoff` and `make release` followed on the same build (runs/020).

A rebuild of release 1.0 at commit 3cdf67f on another host of this kind
(run 021) was cut off by the flow's own time-out in detailed routing, which
that host ran about twice as slowly. Each long stage's time-out is now at
least 2.5 times its time in run 020, and detailed routing goes on past it
while its violation count falls (runs/021).

On this machine (15 cores, 47 GB) release 1.0's flow took 1 h 40 min from an
empty build folder at 8 threads in run 024 (1 h 59 min in run 023), detailed
routing 55 min of it, and its sign-off run about 30 min (53 min in run 026,
on the slow host, beside the ECO stages). The largest process
took 27.2 GB in detailed routing, 25.5 GB in the timing ECO and 32.4 GB in
the fill stage's check of the routed wires, so two such stages cannot run
side by side. A
host of the same kind can take twice as long overall and three times as long
in detailed routing: 2 h 56 min in runs 021 and 025. Runs 025 and 026 took
4 h 41 min for release 1.0's flow on such a host (3 h 38 min through the
fill stage, then 46 min for the timing ECO). `make signoff` runs
release 1.0's sign-off, own checks and hand-off beside the release 1.1 ECO
stages, which take about 6 min before their detailed routing (8 min on the
slow host in run 026), whose three rounds took 98, 35 and 34 min there and peaked
at 24.9 GB. The ECO route and the sign-off run beside it need about 24.9 GB
and up to 15 GB: a third large process (run 026's stand-in trial route)
was ended by the kernel's out-of-memory killer. Per-stage times and peaks
are in `build/flow/stage_usage.tsv` and in runs/023, runs/024 and runs/026.

## Targets and results

Figures marked "sign-off" come from the full `signoff run --record` of run
020, whose recorded figures are in `runs/signoff.csv`. The others are the
flow's own timing or the project's own checks of the same run. Runs 024 and
026 signed the rebuilt layout off with `--record`, and the recorded figures
came out equal to run 020's (runs/026: `runs/signoff.csv` unchanged).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | +3.6 ps (sign-off) | runs/020 | a22550f |
| Hold, func, all corners | WNS >= 0 at sign-off | +23.2 ps SS, +11.4 ps TT, +1.3 ps FF (sign-off) | runs/020 | a22550f |
| Scan shift clock | 100 MHz, setup and hold met | setup +1.47 ns SS; hold +23.2 ps SS, +11.4 ps TT, +1.3 ps FF (sign-off) | runs/020 | a22550f |
| Clock tree | slew at most 60 ps at TT, port registers within 50 ps of the mean | slew 50.7 ps; port skew 43.8 ps at SS on `clk`, 10.1 ps on `reg_clk` (sign-off) | runs/020 | a22550f |
| Clock insertion delay and skew | reported | mean latency at SS: clk 415.1 ps, reg_clk 456.5 ps (sign-off); clk registers 397.6 to 524.9 ps late at SS (spread 127.2 ps), SRAMs 327.3 to 394.2 ps, reg_clk registers 473.1 to 489.2 ps (`make clock-report`) | runs/020 | a22550f |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles (sign-off) | runs/020 | a22550f |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles (sign-off) | runs/020 | a22550f |
| Die area | at most 50,549 um2 | 50,549.0 um2, die 201.744 x 250.560 um (sign-off) | runs/020 | a22550f |
| Size | about 50,000 cells | 50,018 cells after synthesis, 52,725 placed after routing (sign-off) | runs/020 | a22550f |
| Starting utilization, outline | 56%, width to height 4:5 | 55.83%, core 193.104 x 241.920 um (0.798); 58.4% after routing | runs/016, 020 | a22550f |
| Vt mix, final database | SLVT at most 32%, RVT at least 35% | SLVT 7.4%, LVT 3.2%, RVT 89.4% (`make vt-leakage`) | runs/020 | a22550f |
| TT standard-cell leakage | reported for the first closed and the final database | 81.7 uW before the Vt swap (SLVT 14.4%), 46.7 uW on the final database (`make vt-leakage`) | runs/020 | a22550f |
| Hold buffers | reported | 946 in all, 174 on the scan chains (3,227 and 2,411 in run 017); 62 at SRAM inputs (R8), +1.3 ps FF there (`make scan-hops`, flow) | runs/020 | a22550f |
| Static IR drop | at most 3% per rail | VDD 0.998%, VSS 1.095% (sign-off) | runs/020 | a22550f |
| Power, workload | reported | 104.5 mW at TT, 94.4 mW of it in the SRAMs, 1.34 mW leakage (sign-off) | runs/020 | a22550f |
| DRC, LVS, routing | clean | clean: 258 rules, no marker; no open or short on 53,902 nets (sign-off) | runs/020 | a22550f |
| Bench, mutants, coverage | all runs, 85% and 70% of mutants, 90% | 11 of 11 runs, 29 of 30 and 19 of 20, 99.7% lines and 98.9% branches (sign-off) | runs/020 | a22550f |
| Gate-level simulation, equivalence | pass | pass on both netlists; final netlist proved equal to the synthesized one (sign-off) | runs/020 | a22550f |
| Netlist against RTL | pass | pass at every register (sign-off) | runs/020 | a22550f |

## Release 1.1

Release 1.1 adds the CLIP register (0x0004, the count of output samples that
the overlap-add saturated, modulo 65,536) and sets `INFO.REVISION` to 1. It
is made as an ECO on release 1.0's final database: `rtl/`, the flow and
release 1.0's configuration are unchanged, the RTL, model and bench changes
are the patches in `eco/`, and the ECO stages of `flow/eco.mk` add 402 cells
to the release 1.0 database without moving any of its cells
(doc/plan.rst, "Release 1.1 ECO"). Its configuration is
`signoff/blustery_tcn_clip.toml` (level `blustery_tcn-clip`), with the same
locked limits, a `[frozen]` table against release 1.0's final database and
the ECO's own goals.

Release 1.1 is not signed off. In run 024 (commit b6393d6) its ECO stages
placed the cells, stitched the chains and restored setup on the global-route
estimate, but the ECO's detailed route ended with 145 violations (run 023:
240; runs/024). Run 025 freed more release 1.0 nets before and during the
route and left 81 after its first round, on a stand-in start (runs/025).
Run 026 (commit db1ed32) moves the new cells off the M2 wires of release 1.0
nets, which cut the release 1.0 nets that the route must free first from 525
to 205, and ran the ECO on release 1.0's final database: its first round
ended at 64 violations, and rerouting the 45 nets that they name gave the
same 64 back, line for line, in the second and third rounds (runs/026).
A trial on that routed database then moved the 21 new cells within 0.5 um
of the violations to other free spots (20 moved, 9 of them by one site)
and routed their nets and the named ones again: no violation was left,
in one router call of 23 min. The route stage now does the same after each
round, and frees before the route the nets of the two release 1.0 pins
that the router found without an access point in every run (commit
8f9ee5b). `make eco-final FLOW_THREADS=14` at 8f9ee5b then routed the ECO
clean in its first round (30 min, 207 release 1.0 nets freed), so the
moves did not run, and made release 1.1's final database and GDS. On the
flow's extraction its setup is +5.4 ps at SS, but hold misses by 0.2 ps at
FF on two write data pins of SRAM C0, release 1.0's thinnest hold path
(+1.3 ps in run 020). A partial sign-off run of it passed `frozen` (no
release 1.0 cell moved) and `routing` (no marker, open or short), met the
ECO's goals (402 cells added, 0 moved, 727 nets rerouted), gave setup +4.1
ps at SS and the same hold miss (-0.17 ps at FF), and
failed `parasitics`: 51 nets on the 17 new read data merge cells
(`clip_read_bit[k].merge`) have no parasitics, since sign-off's timing run
finds those names in the netlist but not in the SPEF (runs/026). Release
1.1's full sign-off, own
checks, hand-off and release bars have not run. The figures below are those
measured so far.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Bench of the patched design | 12 runs pass, COUNT against the model after every hop | 12 of 12 runs, the `clip` run carrying COUNT across its wrap (`make eco-bench` in CI, 13 min in all) | CI | b6393d6 |
| Mutants and coverage, patched design | 85% and 70% of mutants, 90% of lines and branches | 48 of 50 mutants caught, none drawn in the new logic; coverage passed (`make eco-mutants` on these patches) | doc/verification.rst | 5a09b5b |
| Equivalence of the patch | ECO netlist equals the synthesized patched RTL | proved before routing (`signoff run --only equiv`, 6 of 6 items) | runs/022 | 3c87aa5 |
| Four-state reset (R13) | CLIP known after each reset | known after the power-up and the core reset, on the patched RTL and its synthesized netlist (four-state check with `OWN_DESIGN=eco/design.json`) | doc/verification.rst | e6ca542 |
| ECO goals | at most 500 cells added, none moved, at most 1,500 nets rerouted | 402 cells added (36 hold buffers), 0 moved, 727 nets rerouted, 27 resized (partial sign-off run, `--only frozen,goals,routing,parasitics,slack`) | runs/026 | 8f9ee5b |
| Scan chains | 24 chains within one flop, each beginning and ending on `clk` | 16 counter flops in 16 chains, which then hold 320 or 321 flops | runs/026 | db1ed32 |
| Setup at global route | release 1.0's slack or 5 ps at every endpoint that the change moved | met after 20 Vt swaps on release 1.0 cells: WNS -36.1 ps and TNS -1,490 ps against release 1.0's -37.2 ps and -1,811 ps on the same estimate (not sign-off); hold +7.9 ps FF | runs/026 | db1ed32 |
| Counter gate clock slew (R15) | at most 60 ps at TT | 52.8 ps on its leaf, 56.1 ps on the gated net, on the global-route estimate of placement p60e, whose figures run 024 repeated (not sign-off) | runs/024 | b6393d6 |
| ECO detailed route | no violation | 145 violations after two rounds (240 in run 023) | runs/024 | b6393d6 |
| ECO detailed route, wider freeing, trial on the detail-routed release 1.0 database | no violation | 525 release 1.0 nets freed before routing; round 1 left 81 violations (145 in run 024), after a restart on DRT-1231 at `u_overlap_add.overlap[3][10]`/SI as in runs 023 and 024; round 2 freed 893 more nets, past the goal of 1,500 rerouted nets, and did not end (not a sign-off figure) | runs/025 | 65d7a2c |
| ECO detailed route, new cells off M2 wires, on release 1.0's final database | no violation | 205 release 1.0 nets freed before routing; round 1 left 64 violations after a restart on DRT-1231 at `u_overlap_add.overlap[3][10]`/SI and `overlap[7][19]`/SE; rounds 2 and 3, with the 45 named nets freed, gave the same 64 back | runs/026 | db1ed32 |
| ECO detailed route, trial moving the new cells at those 64 violations | no violation | 0 violations after one router call (660, 70, 64, 2, 2, 0), 110 nets rerouted in it; a trial script on the stage's database, not yet the flow | runs/026 | 11f7bf0 |
| ECO detailed route in the flow | no violation | 0 after the first round (2,457, 115, 56, 2, 2, 0) at 14 threads, 205 + 2 release 1.0 nets freed before it | runs/026 | 8f9ee5b |
| ECO timing on the flow's extraction | WNS >= 0 | setup +5.4 ps SS after 7 Vt swaps; hold +22.9 ps SS, +11.3 ps TT, -0.2 ps FF (two SRAM C0 write data pins) | runs/026 | 8f9ee5b |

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

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at
full size (frozen), the testbench with its mutant and coverage bars, the
constraints of both modes, the flow from synthesis to GDS, the views and
the hand-off folder, and release 1.0. The layout of run 020 passes every
sign-off group, the release bars and the own checks, and runs 023, 024 and
026 rebuilt it from an empty build folder with the same result. The stage time-outs no
longer cut a run that converges (runs/021). Release 1.1's specification,
patches, bench, model and cases are done, and its patched bench, mutants,
four-state check and early sign-off pass.

Open or weak:

- Release 1.1 is not signed off. In run 026 at db1ed32 its ECO route left
  64 violations that rerouting the nets they name gave back unchanged
  (runs/026/markers.txt: eight between two pins of one new cell, 13
  against the VDD or VSS stripes, nine "Recheck" marks); moving the new
  cells near them routed clean in a trial, and the stage now does so after
  each round. At 8f9ee5b and 14 threads the route ended clean in its first
  round, so those moves have not yet run in the flow, and a run at 8
  threads routes differently. Release 1.1's final database then misses hold
  by 0.2 ps at FF on two write data pins of SRAM C0 (-0.17 ps in a partial
  sign-off run), and 51 nets on the new read data merge cells get no
  parasitics in sign-off's timing, a naming mismatch between netlist and
  SPEF for `clip_read_bit[k].merge` (`signoff/pending`). The next steps:
  new cell names without a bracket before a dot, a hold repair on those two
  paths in the ECO (a delay cell on each, as release 1.0's SRAM hold
  buffers are), then the sign-off, own checks, hand-off and release bars of
  both levels in one `make signoff`.
- The ECO route stopped once in its first round on `DRT-1231` at
  `u_overlap_add.overlap[3][10]`/SI in runs 023 to 026 and, in run 026,
  `overlap[7][19]`/SE, a restart of about 50 min on the slow host. The
  route now frees those two pins' nets before it starts, and at 8f9ee5b it
  did not stop; other pins may still need it on another placement.
- On a host as slow as run 025's and 026's, `make signoff` of both levels
  takes well over the five hours that issue 13 allows: release 1.0's flow
  alone took 4 h 41 min there, its sign-off 53 min, and the ECO route's
  rounds 98, 35 and 34 min (runs/025, runs/026).
- The M2 violations of release 1.0's first routing pass, and what a future
  base layout would change for them, are in runs/021.
- The margins are thin: functional setup +3.6 ps at SS (the register read
  path, whose launch clock is 67 ps late, and the sequencer's activation
  broadcast) and hold +1.3 ps at FF (write data into SRAM C0), runs/020/.
- Two mutants survive that no sequence at the ports can tell from the
  design (the drain's read tag of S, S's chip enable held on), as
  doc/verification.rst explains.
- The average power at one hop a millisecond (about 1.38 mW) rests for 96%
  on the typical-only SRAM models and has no idle simulation behind it.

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
| `make final` | clock tree, routing, antennas, fill, timing ECO, Vt swap, final database and GDS of release 1.0 |
| `make views` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC in `build/views` |
| `make signoff` | both levels from an empty build folder: `make final views`, then release 1.0's `signoff run`, own checks and `make handoff` beside the release 1.1 ECO stages, then release 1.1's `signoff run`, own checks and `make eco-handoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | the release bars of both levels, `signoff run --release`, on a build whose figures `runs/signoff.csv` records |
| `make handoff` | gathers `build/handoff/`: GDS, LEF, Liberty of each corner, netlist, SPEF, each mode's SDC as the tool writes it, and the Vt and leakage report, with checksums and the commit |
| `make eco-src` | applies the `eco/` patches to a copy of the sources in `build/eco/src` |
| `make eco-bench` | `signoff run --only lock,design,bench` of release 1.1 |
| `make eco-final` | the release 1.1 ECO stages on release 1.0's final database, in `build/eco/flow` |
| `make eco-handoff` | gathers release 1.1's `build/handoff_1_1/`, as `make handoff` does |
| `make eco-own-checks` | the own checks on release 1.1's final database |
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
