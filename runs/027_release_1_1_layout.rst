Release 1.1 laid out from its own RTL (run 027)
===============================================

Run 027 builds release 1.1 from an empty build folder on a 15-core AMD EPYC
host with 47 GB: ``make final views FLOW_THREADS=10``, then ``make signoff
FLOW_THREADS=10 SIGNOFF_FLAGS=--record`` on the same build, at commit
631c8eb. Release 1.1 is the CLIP counter of runs 022 to 026, merged into
``rtl/`` (commit b8d1dec), with two mends of release 1.0's RTL: the drain
holds a group's residual bytes from the group's end (a21b6a0), and the
register acknowledge stays a level through a core reset (a21b6a0, 836c236).
Because the mends change release 1.0's logic, release 1.1 is laid out anew
in release 1.0's core outline instead of by the ECO of runs 022 to 026.

Faults and tests
----------------

Both mends come with a bench test that fails on the RTL before them and
passes after (doc/verification.rst)::

    before the mends (the merged sources of b8d1dec):
    fail run/test=arith: BENCH FAIL [135465.0 ns] hop 0 sample 0: got 00f3, expected fff6
    fail run/test=core_reset: BENCH FAIL [156863.2 ns] reg_clk 5.3 ns rising 0.25 ns after clk:
        accesses complete unchanged from reset offset 3, at the first phase from 2
    at a21b6a0 (acknowledge dropped at the reset edge):
    BENCH FAIL accesses complete unchanged only when the core reset acts 2 or more edges
        after the serve edge, expected 1
    at 836c236: bench 16 of 16 items, twelve runs, 29.8 s of simulation

The first sweep also showed that the mend of a21b6a0 was incomplete: an access
served one edge before the reset acted was not acknowledged and was served
again. Commit 836c236 acknowledges it, so the outcome flips one edge after the
serve edge at all eight ``reg_clk`` settings. A detailed route of a21b6a0's
netlist was stopped in its first iterations for that change.

Flow
----

The floorplan now takes the core outline as given (193.104 x 241.920 um),
since 56% of the larger netlist would have grown the die past the locked
50,549 um2.

=====================  ========  ================================================
Stage                  Time (s)  Figures
=====================  ========  ================================================
synthesis                   130  50,206 cells (50,018 in release 1.0)
floorplan to scan            42  utilization 56.01% (55.83%)
global placement            364
CTS and repair              276  setup +9.3 ps SS, hold +9.3 ps FF
shift hold                   57
global route                424  setup +7.2 ps SS, hold +10.0 ps FF, overflow
                                 0, 614,233 um (run 020: -4.2 ps, +10.1 ps,
                                 615,679 um)
detailed route            3,291  19,310, 2,791, 2,033, 124, 11, 1, 0
                                 violations; peak 26.3 GB
antenna, fill               191  fill peak 31.8 GB
ECO                       1,359  setup -29.0 ps SS and hold -0.8 ps FF on the
                                 fill stage's extraction; 2 leaf buffers moved
                                 (43.2 and 35.6 um), 2 nets split (140 loads
                                 behind 8 buffers, 116 behind 4), 11 cells
                                 resized, 62 hold buffers at SRAM C0's write
                                 data; 100 cells and 198 nets changed; route
                                 clean; peak 27.0 GB
Vt swap                     315  6,997 cells to a higher Vt; setup +6.2 ps SS,
                                 hold +5.6 ps FF
final, GDS, views           235  setup +6.2 ps SS; hold +9.6 ps SS, +10.5 ps TT,
                                 +0.6 ps FF (write data of SRAM C0)
=====================  ========  ================================================

The timing ECO needed two changes, each found on a complete build of this
run and each rerun from the ECO stage on:

- The first final database missed setup by 62.6 ps at SS on five register
  read paths (``runs/027/setup_before_split.txt``). The decode of
  ``u_regport.captured_address[3]`` drove 140 descriptor-table loads from one
  BUFx24 over a long wire, 364 ps of slew at its far pins, and the ECO's slew
  repair had put another BUFx24 in front of the same wire. The ECO now splits
  a net of 64 or more loads on a path below its margin into groups of at most
  32 by place, each behind a BUFx6f at its centre (commit c1ac5df). That
  gave +6.2 ps at SS.
- The sign-off run of that database passed setup and hold but failed the
  clock slew at TT: 64.6 ps (limit 60) at 7 of the 13 registers of
  ``clknet_4_0__leaf_clk_regs``, whose leaf buffer stood 36 um from their
  centre, across the south macros from the reset and register port
  synchronizers (``runs/027/first_signoff_partial.txt``; the run was
  stopped after ``routing`` to start the fix). The ECO now moves a leaf
  buffer more than 30 um from its registers (commit 631c8eb), which moved
  this one and a second at 43 um. No clock pin then had more than 55 ps at
  TT on the flow's extraction.

Flow total, the sum of ``build/flow/stage_usage.tsv``: 6,627 s (1 h 50 min) at
10 threads, with peaks of 26.3 GB in detailed routing, 27.0 GB in the ECO and
31.8 GB in the fill stage's check.

Sign-off
--------

``make signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--record`` on the final build
ran the sign-off in 22 min::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          (258 rules)      PASS  lvs    7 of 7 items passed
    PASS  gatesim      (24 runs, four starts each)
    PASS  mutants      (29 of 30, 20 of 20)
    SIGNOFF PASS blustery_tcn: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its worst slacks are setup +6.2 ps at SS
(``u_sequencer.stage3_activation[3]`` to ``u_mac_array.g_product[11].product[15]``),
hold +0.6 ps at FF (``u_buffer_ports.g_memory[1].data_q[37]`` to SRAM C1's
``wd_in[37]``, in both modes), and the clock slew 52.5 ps at TT at
``u_control.clip_count[0]``. The recorded figures replace run 020's in
``runs/signoff.csv``. The own checks passed: scan shift through 24 chains of
330 or 331 flops, the four-state reset on the RTL and the synthesized
netlist, Vt shares and leakage, and the clock report. ``make handoff`` gathered the 12 files of the hand-off folder, and its
checksum check passed. ``make release`` on the same build then gave ``SIGNOFF
PASS blustery_tcn: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` with the release bars, in 26 min beside the hand-off.

The worst paths of the final database, with the global route congestion,
are in ``runs/027/setup_func_SS.txt``, ``hold_func_FF.txt``,
``hold_shift_FF.txt`` and ``congestion_global_route.txt``, written by ``make
worst-paths RUN=027``.

Before and after
----------------

=========================================  ======================  ======================
Figure                                     Release 1.0 (020)       Release 1.1 (027)
=========================================  ======================  ======================
Cells after synthesis                      50,018                  50,206
Utilization at the floorplan               55.83%                  56.01%
Global route setup, hold                   -4.2, +10.1 ps          +7.2, +10.0 ps
Setup, func, SS (sign-off)                 +3.6 ps                 +6.2 ps
Hold, func, SS, TT, FF (sign-off)          +23.2, +11.4, +1.3 ps   +9.9, +8.5, +0.6 ps
Clock slew at TT (sign-off)                50.7 ps                 52.5 ps
Port skew of clk at SS (sign-off)          43.8 ps                 37.4 ps
Vt mix, final (SLVT, LVT, RVT)             7.4, 3.2, 89.4%         5.7, 2.8, 91.5%
TT leakage before and after the Vt swap    81.7, 46.7 uW           72.8, 38.5 uW
Power, workload at TT (sign-off)           104.5 mW                104.6 mW
Wire length (sign-off)                     521,867 um              520,114 um
Scan chains                                24 of 319 or 320        24 of 330 or 331
Flow time from an empty folder             1 h 40 min (run 024)    1 h 50 min
Threads                                    8                       10
=========================================  ======================  ======================

Not checked
-----------

- The per-layout figures of doc/integration.rst (port timings from the
  Liberty, clock latencies, chain lists) are still run 020's. They were
  not refreshed from run 027's hand-off folder.
- ``make scan-hops`` (hold buffers on the scan chains by hop) was not run.
- The run was not repeated, so its repeatability at 10 threads is not
  shown. Stages up to the fill repeat only at a fixed thread count.
- Hold at FF is +0.6 ps, thinner than release 1.0's +1.3 ps.
