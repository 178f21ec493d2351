Clean sign-off of the reordered scan chains (run 020)
=====================================================

Run 020 is ``make signoff "SIGNOFF_FLAGS=--record --release" THREADS=8``
from an empty build folder in a clean clone of commit 29f697e: the frozen
RTL, the scan chains ordered by clock gate (runs/018, 019) and the ECO's
first two fixes of run 019. During detailed routing the clone's checkout
was moved to commit a22550f, the third fix, which changes only the ECO's
reading of the shift hold window, the ECO stage's list of inputs and the
hand-off scripts. The stages before the ECO have the same inputs at both
commits, and they repeat exactly at 8 threads: run 020's fill-stage
extraction equals run 019's but for the checkout path that synthesis puts
into some net names. The layout is therefore the one that commit a22550f
gives from an empty build folder.

The sign-off command refused ``--record`` with ``--release`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so the ``signoff run`` inside ``make signoff`` did not start,
the own checks ran and passed, and the hand-off step stopped for want of a
sign-off report. On the same build then ran ``signoff run
signoff/blustery_tcn.toml --record`` (which wrote ``runs/signoff.csv``),
``make handoff`` and ``make release`` (``signoff run --release --out
build/signoff_release``).

Flow
----

=====================  ========  ================================================
Stage                  Time (s)  Figures
=====================  ========  ================================================
synthesis                   161  50,018 cells
global placement            395
CTS and repair              396  548 hold buffers in the repair after the tree
global route                614  setup -4.2 ps SS, hold +10.1 ps FF, overflow 0,
                                 615,679 um
detailed route            5,160  0 violations
fill                        255
ECO                       1,552  shift window -0.2 ps TT and +0.3 ps FF into the
                                 register port; one of the 10 root buffers of
                                 ``reg_clk`` taken out (+6.8 ps at the worst
                                 corner); 19 port registers hung nearer the
                                 mean, two load-less leaf buffers removed;
                                 setup -45.1 ps SS repaired to +5.6 ps by 32
                                 resized cells and 2 clones; one hold buffer;
                                 route clean
Vt swap                     372  6,618 cells to a higher Vt; setup +3.6 ps SS
final, GDS, views           318  setup +3.6 ps SS, hold +1.3 ps FF
=====================  ========  ================================================

Sign-off
--------

Its verdict::

    SIGNOFF PASS blustery_tcn: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every group that judges something passed: lock, placement, size,
structure, grid, design, bench (11 runs), crossings (with no entry for
``scan_out``), macros, coverage (99.7% lines, 98.9% branches), parasitics,
electrical, slack (36 of 36 items), corners, equiv, lvs, constrained,
exceptions, clocks, sdc, routing (0 violations, opens or shorts on 53,902
nets), rtl, drc (258 rules, no marker), mutants (29 of 30, 19 of 20),
power, gatesim (22 of 22), ir and goals (latency 3,085 and hop 3,091
cycles against 3,472, die 50,549 um2 against 50,549).

``make own-checks`` passed: scan shift through all 24 chains (chain 23 with
its two lockup latches), four-state reset, Vt shares and leakage, and the
clock report.

Hand-off and release
--------------------

``make handoff`` (16 minutes, 19:48 to 20:04 UTC) gathered ``build/handoff/``
with 12 files and their checksums, and ``make handoff-check`` passed ("12
files match their checksums"). Its list names commit a22550f "with
uncommitted changes": the change is ``runs/signoff.csv`` as the recorded
run had just written it, committed since. The ECO database, timed by
``signoff run -D database=6_2_eco_named --only timing`` (453 s), passed all
eight timing checks: setup +3.5 ps SS, hold +1.3 ps FF before the Vt swap,
+3.6 and +1.3 ps after it. The Vt swap moved 6,618 cells (2,940 LVT to
RVT, 2,938 SLVT to RVT, 740 SLVT to LVT) and cut the TT standard-cell
leakage from 81.7 to 46.7 uW; the final mix is SLVT 7.4%, LVT 3.2%, RVT
89.4%. The report puts the average power at one hop a millisecond at about
1.38 mW, 96% of it from the typical-only SRAM models.

Each mode's SDC, as ``write_sdc`` wrote it with the port budgets as numbers,
read back alone on the final database:

=====  ======  =================  ================  =================  ================
Mode   Corner  Setup, read back   Setup, sign-off   Hold, read back    Hold, sign-off
=====  ======  =================  ================  =================  ================
func   SS      +3.6 ps            +3.6 ps           +23.2 ps           +23.2 ps
func   TT      +182.1 ps          +178.4 ps         +11.4 ps           +11.4 ps
func   FF      +284.3 ps          +280.4 ps         +1.3 ps            +1.3 ps
shift  SS      +1,472.8 ps        +1,472.8 ps       +23.2 ps           +23.2 ps
shift  TT      +1,640.4 ps        +1,640.4 ps       +11.4 ps           +11.4 ps
shift  FF      +1,733.2 ps        +1,733.2 ps       +1.3 ps            +1.3 ps
=====  ======  =================  ================  =================  ================

The written SDC holds one reference register for the port budgets, picked
over all three corners, where sign-off picks one a corner, so ``func`` setup
at TT and FF reads 3.7 and 3.9 ps apart; its worst path there is the
``pcm_in_valid`` input.

``make release`` (``signoff run signoff/blustery_tcn.toml --release --out
build/signoff_release``, 28 minutes, 19:48 to 20:17 UTC, with
``runs/signoff.csv`` of the recorded run) gave::

    SIGNOFF PASS blustery_tcn: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report says ``"release": true``; ``record`` passed 18 of 18 figures
within 2% of the record.

Times: the flow took 2 h 37 min (16:46 to 19:22 UTC, detailed route 86 min),
the recorded sign-off run 24 minutes (19:23 to 19:47).

Before and after
----------------

Run 017 is the last signed-off layout of the serpentine chain order (run
018, which repeated it, was stopped in detailed routing). Both columns are
the final database. Hold buffers are counted by ``make scan-hops``, leakage
by ``make vt-leakage``, the rest is sign-off's.

====================================  ==============  ==============
Figure                                Run 017         Run 020
====================================  ==============  ==============
Hold buffers on the scan chains       2,411           174
Hold buffers in all                   3,227           946
Standard cells placed                 54,996          52,725
Standard-cell area                    7,760.5 um2     7,598.3 um2
TT standard-cell leakage, final       47.7 uW         46.7 uW
Setup, func SS                        +4.6 ps         +3.6 ps
Hold, func SS / TT / FF               +15.1 / +8.9 /  +23.2 / +11.4 /
                                      +1.5 ps         +1.3 ps
Setup, shift SS                       +1,492.2 ps     +1,472.8 ps
Hold, shift SS / TT / FF              +15.1 / +8.9 /  +23.2 / +11.4 /
                                      +1.5 ps         +1.3 ps
Wire length (sign-off)                515,578 um      521,867 um
Clock slew, TT                        49.2 ps         50.7 ps
====================================  ==============  ==============

The chain order by clock gate is adopted: it signs off, with 71% fewer hold
buffers, 2.1% less cell area and 1.2% more wire.

Worst paths
-----------

``make worst-paths RUN=020`` wrote the excerpts in ``runs/020/``: the ten
worst setup paths of ``func`` at SS, the ten worst hold paths of each mode
at FF, and the congestion of global route. Sign-off's reports hold five
paths a group, so the script times the same layout in sessions of its own
(its worst paths equal sign-off's to 0.1 ps).

- Setup at SS is bound by two groups. The worst (+3.6 ps) is the register
  read path from ``u_regport.captured_address`` through 15 cells to
  ``u_control.read_data_q``, whose launch clock arrives 67 ps after its
  capture clock (475.5 against 408.3 ps); next come the sequencer's
  activation registers into the MAC product registers, a broadcast to all
  16 lanes (+4.7 ps). To gain margin, the ECO could hang the read-data
  registers on a later leaf of their branch, as it does for port
  registers, and the activation registers could be cloned by lane group at
  placement.
- Hold at FF in ``func`` is bound by the write data of SRAM C0 from
  ``u_buffer_ports`` (+1.3 ps), whose clock is advanced by 30 ps for its
  read path. A hold margin on the SRAM input roots, or a smaller advance for
  C0 alone, would widen it.
- Hold at FF in ``shift`` is bound by the same paths as ``func``; the scan
  hops themselves carry no near miss.
- Global route has no overflow; usage peaks on M3 (about 28%).
