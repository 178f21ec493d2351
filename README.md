# Blustery-TCN

Blustery-TCN is the streaming speech-enhancement engine of a headset SoC. It
enhances one 16 kHz voice stream in 1 ms hops of 16 samples with a causal
U-shaped temporal convolution network, on an INT8 multiply-accumulate array of
16 lanes at 1.0 GHz. It is hardened as one flat ASAP7 block with ten SRAM macros.

The layout picture appears here once the block has been placed.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | not yet measured | | |
| Scan shift clock | 100 MHz | not yet measured | | |
| Latency of a full hop | at most 1,936 cycles | not yet measured | | |
| Hop from start to done | at most 1,936 cycles | not yet measured | | |
| Size | about 50,000 cells | not yet measured | | |
| Starting utilization, outline | 56%, width to height 4:5 | not yet measured | | |
| Vt mix | SLVT at most 32%, RVT at least 35% | not yet measured | | |
| Static IR drop | at most 3% per rail | not yet measured | | |

## What is closed and what is open

Nothing is signed off yet. `signoff/pending` lists every open item with its
figure.

## Building

You need these tools on the PATH: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 kit is the one installed with
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make model-test` | self-tests of the reference model |
| `make check-cases` | regenerates `tests/cases/` and compares |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | the whole flow to GDS and the full sign-off run |
| `.ci/run` | what CI runs on every landing |

Build results go to `build/`. Every result is rebuilt from the committed
files.

## Documents

- `doc/plan.rst`: the specification, with the network, arithmetic, memories,
  pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers and their behaviour
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/verification.rst`: the test plan
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
