Verification
============

Blustery-TCN is verified at its ports by one self-checking testbench,
``tb/blustery_tcn_tb.sv``. It was written from :doc:`interface` and :doc:`plan`
alone, without the RTL, and it compares every output sample with the reference
model's test cases in ``tests/cases/``. Each run is chosen with ``+test=NAME``.
A run prints its progress, ends with ``BENCH PASS`` or ``BENCH FAIL``, and has a
watchdog.

Running the bench
-----------------

``make bench`` builds the bench with Verilator and runs every entry of
``design.json`` through the sign-off command. You can also build it by hand from
the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 3 --top-module blustery_tcn_tb \
       tb/blustery_tcn_tb.sv rtl/*.v tb/macros/*.v tb/unit/ICGx1_ASAP7_75t_R.v \
       -Mdir build/tb/obj
   build/tb/obj/Vblustery_tcn_tb +test=workload

The clock-gate wrapper instantiates the kit's ``ICGx1_ASAP7_75t_R``, so a hand
build takes the cell model of the unit tests. The sign-off command supplies its
own.

=====================  ==============================================================
Plusarg                Meaning
=====================  ==============================================================
``+test=NAME``         the run, from the table below (default ``workload``)
``+period_ns=P``       the ``clk`` period, 1.0 ns by default
``+reg_period_ns=P``   the ``reg_clk`` period, which otherwise depends on the run
``+cases=DIR``         the folder of test cases, ``tests/cases`` by default
``+watchdog_ns=T``     the time after which a run fails
=====================  ==============================================================

The runs are kept short, so that gate-level simulation and mutant analysis
can repeat them. In the sign-off run of commit 836c236 the twelve runs took
29.8 s together on the RTL (``rtl_simulation_s``).

Checks in every run
-------------------

The bench drives its inputs and samples the outputs in the middle of each clock
cycle. An output is therefore judged by the value that the other side sees at
the next rising edge. Nothing is judged before the first reset has acted,
because a netlist may start from any state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or register
     - Check
   * - Reset windows (R6)
     - ``pcm_in_ready``, ``pcm_out_valid``, ``hop_start`` and ``hop_done`` are
       low at every edge where ``rst_n`` was sampled low two or three edges
       before, and ``reg_ack`` likewise for ``reg_rst_n``. So no transfer
       completes while the logic behind the port is in reset.
   * - ``hop_start``
     - High for exactly the one cycle after the edge that takes a hop's
       sixteenth sample, and at no other time.
   * - ``hop_done``
     - One cycle wide, only while a hop runs, once for each hop in order, and
       no later than one cycle after the last sample of the hop's frame is
       taken. A hop from ``hop_start`` to ``hop_done`` takes at most the
       locked bound, 3,472 cycles with 16 lanes.
   * - ``pcm_out``
     - Every sample equals the model's, in order, 16 to a hop. Valid is high
       only when a sample is due, and a sample that is not taken stays on the
       port unchanged.
   * - ``pcm_in_ready``
     - Low while ``ENABLE`` is clear. For a sixteenth sample, high only when the
       previous frame has been sent. For the other samples of a hop, high during
       a running hop only after E0's last read of the older window half (MAC
       cycle 48 of the standard network and 16 of the short one with 32 lanes,
       twice that with 16).
   * - Latency
     - At most the locked bound of 3,472 cycles with 16 lanes from the
       sixteenth sample to the first sample of the hop's frame, on every hop
       with ``pcm_out_ready`` held high.
   * - Register handshake
     - ``reg_ack`` rises only while ``reg_req`` is high, and ``reg_rdata``
       holds while ``reg_ack`` is high. At a ``reg_clk`` of 5.0 ns, ``reg_ack``
       rises four to six edges after ``reg_req`` is first sampled high and
       falls one edge after it is sampled low, except around a reset or a
       cache clear.
   * - ``STATUS``, ``HOP_COUNT``, ``INFO``
     - Every read: reserved bits zero, ``CLEARING`` 0, never ``IDLE`` with
       ``RUNNING``, ``RUNNING`` as seen from the hop pulses, ``IDLE`` 0 while
       ``ENABLE`` is known to be set, ``HOP_COUNT`` within the hops started
       during the access, and ``INFO`` equal to 0x1010 (16 lanes, 16 entries).
   * - Configuration reads
     - Every descriptor, parameter or weight read returns what the bench last
       wrote while idle, with the reserved descriptor bits zero.

Runs
----

The Case column names the folder of ``tests/cases`` that a run reads.
Several runs use a ``reg_clk`` period other than 5.0 ns, so that the two
clocks meet at different phases.

.. list-table::
   :header-rows: 1
   :widths: 14 10 52 12 12

   * - Run
     - Case
     - What it does and checks
     - Covers
     - ``reg_clk``
   * - ``workload``
     - workload
     - Loads all 12,736 writes as fast as the handshake allows, then streams
       136 hops with ``pcm_in_valid`` and ``pcm_out_ready`` held high. Every
       hop is bit-exact. Prints ``FIGURE hop_cycles``, ``FIGURE
       latency_cycles`` and ``FIGURE load_end_ns``. It also checks that the
       first sample of the next hop is taken within four cycles of E0's last
       read, that the sixteenth is taken within three cycles of the previous
       frame leaving, and that a frame leaves without gaps. Every full hop
       must give its first sample within 3,085 cycles and its ``hop_done``
       within 3,091, the latency that :doc:`plan` derives for a hop that
       never waits.
     - R1, R3
     - 5.0 ns
   * - ``backpressure``
     - short
     - Random gaps in ``pcm_in_valid`` (40%) and random ``pcm_out_ready``
       (50%), with reads of ``CTRL``, ``STATUS``, ``HOP_COUNT``, ``INFO`` and
       descriptors while the stream runs.
     - none
     - 4.3 ns
   * - ``stall``
     - short
     - Holds ``pcm_out_ready`` low for 1,200 to 2,000 cycles at a time, so
       that frames wait and the next hop cannot start. Then asserts ``rst_n``
       with a partly sent frame waiting, and replays the case from hop 0 with
       every hop's latency checked, including the first after the reset.
     - R6
     - 5.3 ns
   * - ``core_reset``
     - reset, clip
     - Runs phase one, starts one more hop, and asserts ``rst_n`` for five
       cycles just after an edge that moves a sample on both streams. A
       ``STATUS`` read is raised inside the reset and must be served after the
       clear. ``pcm_in_valid`` stays high across the release. After ``ENABLE``
       is set again, phase two runs from hop 0 with no reload. The run then
       loads the clip case and takes a core reset at every cycle of a register
       access (see below).
     - R2, R6, R9
     - 5.0 ns, sweep below
   * - ``reg_reset``
     - short
     - While the stream runs, asserts ``reg_rst_n`` at twelve points of
       descriptor reads, eight points of ``CTRL`` writes, a refused write and
       its ``STATUS`` clear, and raises a request zero to three cycles after a
       release. Every access is repeated by the held request and gives the
       right result, and the stream stays bit-exact.
     - R6, R9
     - 5.0 ns
   * - ``load_reset``
     - short
     - While idle, writes three weight rows with a core reset at a different
       step of each word, and five parameter words with a reset in their upper
       half, then reads all of them and their neighbours back. Then loads the
       case with six core resets cutting its accesses, and streams it.
     - R10
     - 5.9 ns
   * - ``registers``
     - none
     - Unmapped addresses, ``CTRL``, ``STATUS`` (``REFUSED`` write one to
       clear), the read-only registers, all descriptor words with all ones and
       random values, all parameter words in four orders with both halves of
       each S word, and weight rows at every bank boundary. Refusal of
       configuration accesses while enabled, and no refusal for unmapped ones.
     - R4
     - 5.0 ns
   * - ``reload``
     - reload
     - Clears ``ENABLE`` 100 cycles into full hop 7 and at once writes six words
       of the second set that differ from the first. They are refused, the hop
       stays bit-exact on the old weights, and the old words read back after
       idle. Then the second set is loaded and the stream continues with hop 8.
     - R5
     - 3.3 ns
   * - ``disable``
     - short
     - Clears ``ENABLE`` between hops with five samples of the next hop taken.
       ``STATUS.IDLE`` must be set at the first read, and no sample is taken
       while disabled. Then clears ``ENABLE`` six times around the edge that
       takes a sixteenth sample, so that the hop either runs to its end or waits
       for the next enable.
     - R11
     - 4.7 ns
   * - ``arith``
     - arith, residual
     - Loads the arithmetic case and streams its 24 hops back to back, with
       the same checks as ``workload`` and no figures. Every shift from 0 to
       31 reaches both requantizers, with saturation, ReLU, residual
       saturation and exact ties among the results, and the window sees
       samples near its rounding half point. Every hop is bit-exact. The run
       then goes on with the residual case. After a core reset and its load,
       two 32-tap ``RESIDUAL`` layers on the two groups of the window layer
       feed a ``WIDE`` layer for 12 hops. After another core reset and a second
       load, six ``RESIDUAL`` layers in two alternating chains run for 12 hops,
       so that each layer's drain meets the next layer's fetch. Every sample
       is compared with the model.
     - none
     - 5.0 ns
   * - ``spread``
     - spread
     - Streams 8 hops of a network at entries 0, 7 and 15, in which entry 7
       writes a skip output to S and entry 15 reads it one hop later. It
       then starts a ninth hop, and as its first sample leaves, sets
       ``scan_mode`` with ``scan_en`` low and asserts ``rst_n`` for exactly
       four cycles. This reset bypasses the synchronizer and acts at once,
       while the output layer still drains, and no sample may follow it. A
       longer reset would let the requantizer stages empty by themselves.
       Since the macros are held idle while ``scan_mode`` is high, the clear
       is then repeated by a reset in functional mode, and 8 hops run from
       hop 0 with no reload, bit-exact with the skip words cleared.
     - R2
     - 5.0 ns
   * - ``clip``
     - clip
     - Runs 48 hops one at a time with exact CLIP reads, then 4,229 hops back
       to back with 9,861 reads across the wrap of ``COUNT`` (65,525 after hop
       4,249 and 5 after hop 4,250) and four register-port resets. Two core
       resets follow in mid-frame, with a read raised after or inside each.
       The first phase then runs again and ends with an exact count.
     - R12, R13, R14
     - 5.0 ns

Core reset during a register access
-----------------------------------

The second part of ``core_reset`` checks the rule of :doc:`interface`
(Resets) for an access in flight. At each ``reg_clk`` setting below the bench
first makes a ``CTRL`` write of 1 without a reset. No hop runs, so the edge
that serves the write is the one before ``pcm_in_ready`` first rises. It also
reads CLIP without a reset after hops 0 and 1 of the clip case, when ``COUNT``
is 13. Each access is then repeated with a core reset that acts at one ``clk``
edge, for every edge from the first after ``reg_req`` rises to the fall of
``reg_ack``. Every trial must give one of two outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Outcome
     - ``CTRL`` write of 1
     - CLIP read
   * - Completes unchanged
     - ``reg_ack`` at the same ``reg_clk`` edge as without the reset.
       ``ENABLE`` reads 0 afterwards, and ``pcm_in_ready`` does not rise from
       the reset edge on.
     - ``reg_ack`` at the same ``reg_clk`` edge, with the count 13.
   * - Served after the clear
     - ``reg_ack`` after the 256-cycle clear. ``ENABLE`` reads 1, and
       ``pcm_in_ready`` rises only after the clear.
     - ``reg_ack`` after the clear, with the count 0.

An access must complete unchanged exactly when the reset acts one or more
edges after the serve edge (``KEPT_FROM_OFFSET`` = 1 in the bench), for the
write and the read alike and at every setting. Each trial raises ``reg_req``
just after a rising edge of ``reg_clk`` that the bench places at a fixed delay
after a ``clk`` edge, by stretching one low phase.

==================  ================================
``reg_clk`` period  Rising edge after a ``clk`` edge
==================  ================================
5.0 ns              0.15 ns and 0.85 ns
5.3 ns              0.25 ns and 0.65 ns
4.7 ns              0.35 ns and 0.75 ns
3.3 ns              0.45 ns
7.4 ns              0.55 ns
==================  ================================

Results
-------

All ten runs pass on the RTL of commit ad04117, with 16 lanes. The workload
gives the figures below. The sign-off run of run 017 gave the same figures on
the frozen RTL (``runs/signoff.csv``), against the limits locked in
``signoff/blustery_tcn.limits.toml``.

=================  ========  ============
Figure             Result    Locked limit
=================  ========  ============
hop_cycles         3,091     3,472
latency_cycles     3,085     3,472
load_end_ns        509,560
=================  ========  ============

The ``spread`` run and the full-hop check of ``workload`` were added later.
In the sign-off run of run 020 all eleven runs pass on the RTL, with the
figures above, and on the synthesized and the final netlist from every start
(``gatesim``, 22 of 22 items).

On the RTL of commit 836c236 all twelve runs pass (``signoff run
signoff/blustery_tcn.toml --only lock,design,bench``, bench 16 of 16 items).
That run simulated no netlist.

The bench was seen to fail on bad inputs. A copy of the cases with one bit
changed in a sample of ``expect.hex`` fails ``workload`` and ``backpressure``
at that sample, and the same change in the ``arith`` case fails ``arith``.
Copies of the RTL with a planted fault fail as follows.

==========================================================  ===================
Planted fault                                               Failing run
==========================================================  ===================
``pcm_in_ready`` or ``pcm_out_valid`` not gated by reset    ``core_reset``
``reg_ack`` not gated by reset                              ``reg_reset``
cache clear also covers the parameter words of S            ``core_reset``
configuration writes accepted while a hop runs              ``reload``
the kit's OR-write macro models                             ``backpressure``
requantizer ties rounded up, not to even                    ``arith`` only
even requantizer not reset while ``scan_mode`` is high      ``spread``
==========================================================  ===================

Every other run passes with ties rounded up.

The residual case and the sweep of ``core_reset`` were seen to fail on the RTL
of two earlier commits (``signoff run signoff/blustery_tcn.toml --only
design,bench``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Commit of the RTL
     - Failing run
     - Message
   * - b8d1dec, the merged release 1.1 sources
     - ``arith``
     - ``BENCH FAIL [135465.0 ns] hop 0 sample 0: got 00f3, expected fff6``
   * - b8d1dec
     - ``core_reset``
     - ``BENCH FAIL [156863.2 ns] reg_clk 5.3 ns rising 0.25 ns after clk:
       accesses complete unchanged from reset offset 3, at the first phase
       from 2``
   * - a21b6a0, with the acknowledge gated by the reset at its edge
     - ``core_reset``
     - ``accesses complete unchanged only when the core reset acts 2 or more
       edges after the serve edge, expected 1``

On the RTL of commit b8d1dec the outcome also changed at offsets 3 to 6 at
4.7, 3.3 and 7.4 ns. The case generator checks in addition that a residual add
of the next layer's input changes every sample of hop 0 in both networks of
the residual case.

Mutants
-------

``make mutants`` runs the sign-off groups up to ``mutants``. Run 017 caught 27
of 30 drawn mutants and 18 of 20 in control logic. The same draw on the same
RTL, with the ``spread`` run and the full-hop check added, caught 29 of 30 and
19 of 20 in the sign-off run of run 020.

Before the merge, the mutant analysis of the patched design of release 1.1 at
commit 5a09b5b caught 48 of 50 drawn mutants, none of them in the new logic,
and coverage passed. At commit 36b9f53, with the merged RTL, the residual
case and the sweep, ``make mutants`` caught 29 of 30 drawn mutants and 20 of
20 in control logic, and coverage reached 99.7% of lines and 98.9% of
branches. Its one survivor is the last but one below (``drain_read_here``
stuck at 0 in ``tcn_buffer_ports.v``). The five survivors of run 017 are answered below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - Bit 3 of entry 7's ``SKIP_BASE`` inverted where the sequencer picks
       the next layer
     - Caught by ``spread``. Entry 7's skip output lands 8 words lower in S,
       the output layer reads cleared words in its place, and the first
       sample of hop 2 is wrong.
   * - Core reset held off while ``scan_mode`` is high (``~rst_n`` of the
       synchronizer bypass stuck, drawn on the requantizers' reset net)
     - Caught by ``spread``, whose reset in scan capture then leaves
       ``pcm_in_ready`` and ``pcm_out_valid`` high. The planted fault above,
       which keeps only the even requantizer out of that reset, fails
       ``spread`` with a sample after the reset.
   * - The tap gather's older-write hit forced on
     - Caught by ``workload``. Every fetch then waits for the whole drain of
       the layer before, and a full hop gives its first sample after 3,229
       cycles instead of 3,085.
   * - The drain's read tag of S forced off
     - Survives, and no port can show it. A read's tag only picks out tap
       fetch returns (1) and register-port returns (3). The drain takes S's
       read data in its own fixed cycle without looking at the tag, so a
       drain read tagged none (0) instead of drain (2) acts exactly as before.
   * - S's chip enable forced on
     - Survives, and no port can show it. S then also reads its last address
       in every idle cycle, but every requester takes S's read data only in
       the cycle after its own read, and the wrapper still holds the enable
       low in scan shift. Only the macro's power changes.

Own checks
----------

The project's own checks cover what the sign-off command does not measure.
Each was seen to fail on a bad input.

=============================  ==============================  ===========================================
Check                          Command                         Bad input that made it fail
=============================  ==============================  ===========================================
model self-test                ``make model-test``             ``--corrupt weight`` and ``--corrupt
                                                               descriptor``
test cases                     ``make check-cases``            one changed line of ``short/expect.hex``
floorplan and scan targets     ``make check-floorplan``        W4 turned to MY and one scan input cut
flow checks in CI              ``make flow-ci``                the ``hop_done`` port removed, and
                                                               overlapping macros
scan shift                     ``make scan-shift``             the chain list with chains 0 and 23
                                                               swapped
four-state reset               ``make four-state``             ``hop_done`` forced unknown in a netlist
Vt shares and leakage          ``make vt-leakage``             every RVT cell swapped to SLVT
clock report                   ``make clock-report``           a database that is not routed
=============================  ==============================  ===========================================

In run 020 the scan shift passed on all 24 chains of the final netlist, nine
of 320 flops and fifteen of 319, with the two lockup latches of chain 23.
Every ``scan_out`` showed its ``scan_in`` as many cycles later as its chain
has flops, true on the chains of 320 flops and inverted on those of 319. The
four-state simulation of run 020 found no unknown control output after reset
on the RTL and on the synthesized netlist.

Release 1.1
-----------

Release 1.1 adds the CLIP register. Its checks are part of the one bench since
commit b8d1dec, which merged the release's RTL, model, cases and bench into
``rtl/``, ``model/``, ``tests/cases`` and ``tb/``, so ``make bench`` and ``make
mutants`` run them with the rest. Besides the ``clip`` run, the runs below read
CLIP. Every CLIP read is held to the model: its value must lie between
COUNT after the hops that had finished when the request was raised and COUNT
after the hops that had started by its acknowledge, modulo 65,536. A read
acknowledged before the running hop has offered a sample must give exactly
one value.

=================  ===========================================================
Run                CLIP checks
=================  ===========================================================
``workload``,      a read after every ``hop_done`` while the next hop runs,
``arith``          and an exact read at the end
``core_reset``     a read after every hop, a read raised inside the reset,
                   which must return 0, and the reads of the sweep
``reg_reset``      six CLIP reads cut by a register-port reset, and four reads
                   first after it
``backpressure``   CLIP in the read loop
``registers``      ``INFO.REVISION`` reads 1, a write to CLIP changes nothing,
                   CLIP is not refused while the engine is enabled
=================  ===========================================================

The ``clip`` case is one layer that is both the window layer and the output
layer, the shortest hop (about 94 cycles back to back). Its first phase has
pairs with both samples clipped, each alone and neither, sums of pairs 8 to
15 that overflow and are not counted, and sums exactly at -32,768 and 32,767.
The generator fails unless each kind appears often enough, and checks the
stream against the tensor-level computation of the network.

Before the merge, these checks were seen to fail on bad inputs: a COUNT file
one off at hop 20 (``BENCH FAIL ... CLIP after hop 20 read 137, expected
136``), and a model that counts at most one sample a pair, which the
generator's cross-check stopped and which made ``arith`` fail once the check
was bypassed. Eleven
faults planted in a scratch copy of the patched RTL were each caught: a gate
not enabled by the reset, at most one count a cycle, pairs 8 to 15 counted,
the odd flag stuck at 0, no clear on the reset, ``REVISION`` 0, CLIP also at
0x0005, bit 15 lost, a write that clears COUNT, inverted flags, and CLIP
refused while a hop runs.

The four-state simulation reads CLIP (and INFO) after the power-up reset and
after the core reset in mid-traffic, and fails on any unknown bit of
``reg_rdata`` (R13). It passed on the RTL and the synthesized netlist of run
027 (commit 631c8eb). It reads
CLIP only before hops, because its traffic loads one weight row and its
samples, and so the clip flags, are unknown. A copy of the patched RTL whose
counter gate is enabled by the flags alone failed it (``FAIL reg_rdata: read of 0004
in after core reset returned 0000xxxx``).

What is not covered
-------------------

- Two drawn mutants survive, S's drain read tag forced off and S's chip
  enable forced on, because no sequence at the ports can tell either from the
  design (see Mutants).
- No register access is served while the clear runs, so the bench checks
  only that an access raised in the reset or cut by it waits for the clear.
- The value of ``pcm_out_data`` while ``pcm_out_valid`` is low and of
  ``reg_rdata`` while ``reg_ack`` is low is not checked.
- ``scan_out`` and the ``shift`` mode are covered by the scan shift simulation,
  not by this bench.
- The bench is two-state. Unknown values after reset are covered by the
  four-state reset simulation.
- The bounds of the acknowledge timing (four to six edges) are checked only
  at a ``reg_clk`` of 5.0 ns. At the other periods of the sweep, only the
  edge of ``reg_ack`` is compared with that of the same access without a
  reset.
- The sweep assumes that a CLIP read is served at the same ``clk`` edge as a
  ``CTRL`` write raised at the same alignment, and compares only the offsets
  at which their outcomes change.
- A CLIP read served twice cannot be told from one served once at the ports.
  Only the ``CTRL`` write shows a repeat, through ``ENABLE``.
- The sweep covers ``CTRL`` and CLIP accesses, not weight, parameter or
  descriptor accesses.
- The ``reg_clk`` settings of the sweep never put a ``reg_clk`` edge exactly
  on a ``clk`` edge, so coincident edges are not tried.
- The residual case is built to show the fault of a residual add from the
  next layer's input. Other wrong residual inputs show only through the
  bit-exact compare.
- The ``workload``, ``short``, ``reload``, ``reset``, ``residual`` and
  ``spread`` cases never clip, so ``reg_reset`` and the first part of
  ``core_reset`` show only that COUNT reads 0 and keeps 0 there. The reset
  checks with a nonzero count are in the ``clip`` run and the sweep.
- The exact CLIP reads during back-to-back hops rest on a pair being offered
  within two cycles of being written. ``spread``, ``stall``, ``disable``,
  ``load_reset`` and ``reload`` make no CLIP read.
- The bench's ``LANES`` constant must equal the design's. A build with the
  other lane count fails the ``INFO`` check.
- An ``ENABLE`` clear on the very edge that takes a sixteenth sample depends on
  the phase of the two clocks. The sweep in ``disable`` shows both outcomes
  but cannot be sure to hit that edge.
