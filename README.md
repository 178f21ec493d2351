# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM
macros.

![Placed block, registers coloured by unit](runs/placed.png)

The picture shows the placed block (run 006): the six weight macros along the
north and the upper sides, C0 and C1 below them, C2 and S in the south centre,
and the registers coloured by unit (MAC array green, drain and requantizers
yellow, sequencer cyan, PCM window magenta, weight store red, tap gather dark
green, overlap-add dark magenta, register port blue).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, func, slow corner | 1.0 GHz, WNS >= 0 at sign-off | +19.0 ps at placement, +2.4 ps after global route with repair; not routed yet | runs/006, runs/008 | d422975 |
| Hold, both corners | WNS >= 0 at sign-off | +9.6 ps (fast) after global route | runs/008 | d422975 |
| Scan shift clock | 100 MHz | +1,570.3 ps at placement | runs/006 | d422975 |
| Latency of a full hop, 16 lanes | at most 3,472 cycles | 3,085 cycles | `make bench` | d422975 |
| Hop from start to done, 16 lanes | at most 3,472 cycles | 3,091 cycles | `make bench` | d422975 |
| Size | about 50,000 cells | 50,256 cells after flat synthesis, 54,375 after global route | runs/006, runs/008 | d422975 |
| Starting utilization, outline | 56%, width to height 4:5 | 55.88%, core 193.104 x 241.920 um (0.798) | runs/006 | d422975 |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 13.5%, RVT 79.0% (global route) | runs/008 | d422975 |
| TT standard-cell leakage | reported | 74.0 uW after the tree, 80.1 uW after global route | runs/008 | d422975 |
| Hold buffers at SRAM inputs (R8) | fixed at shared roots | 0 buffers, +11.8 ps fast-corner hold | runs/008 | d422975 |
| Bench, mutants, coverage | all runs, 26 of 30, 90% | 10 of 10 runs, 27 of 30, 99.7% lines, 97.5% branches | `make mutants` | d422975 |
| Gate-level simulation, equivalence | pass | pass on the placed netlist (gatesim) and after the tree (equiv) | runs/008 | d422975 |
| Static IR drop | at most 3% per rail | not yet measured | | |

With 16 lanes the specification's latency bound is 3,072 + 400 = 3,472
cycles. The locked goals of 1,936 cycles are for 32 lanes, so they stand open
in `signoff/pending` (runs/000 gives the choice of lanes). The figures of
placement, the clock tree and global routing are the flow's own timing at the
slow and fast corners with estimated parasitics, not sign-off figures.

## RTL freeze

The RTL is frozen as of commit d422975. At that RTL the bench, coverage,
mutants, gate-level simulation from random starts, structure, size and
crossings checks pass, and placement meets timing in both modes. The 56% starting utilization
and the 4:5 outline give a core of 193.104 x 241.920 um (46,715.7 um2) and a
die of 201.744 x 250.560 um (50,549.0 um2), with a 4.32 um margin on every
side. This outline is fixed and does not grow.

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at full
size (frozen), the testbench with its mutant and coverage bars, the
constraints of both modes, the flow through placement with timing met at the
slow corner in both modes, and the clock tree and global routing with setup
and hold met on estimated parasitics. The project's own scan shift,
four-state and Vt checks pass on the databases that exist.

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS
verdict signs the block off.

Open: the block is not signed off. Detailed routing of the frozen RTL
converged to two M4 spacing violations where a weight macro sits directly on
another (runs/009). The floorplan now leaves a 1.08 um gap there and was placed
again (runs/010), but has not been routed, so antenna repair, fill, the ECO
stage, GDS, the hand-off views, IR drop and the full `signoff run` in both
modes have not run on the frozen RTL. The clock report of `make own-checks` needs the routed database.
`signoff/pending` lists the open goals with their figures.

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
