Design review
=============

The plan was reviewed by working concrete cases through it: ordinary operation,
limits and mode changes, and budgets. Each fault below was shown with a failing
case, and the specification was changed to remove it. The last column names the
testbench run (``+test=NAME`` of ``tb/blustery_tcn_tb.sv``) or the flow run that
covers it. A run named there is listed in :doc:`verification` with its result.

Findings R12 to R15 come from the same kind of review of release 1.1, the
output clipping counter, worked through ordinary operation, limits and resets,
and budgets. Their runs are those of the testbench and of the release 1.1
layout run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With samples arriving one a cycle, samples of hop n+1 overwrite the
       window slots of hop n-1 while E0's second group still reads them, so
       E0 channels 32 to 63 are wrong.
     - high
     - ``pcm_in_ready`` takes samples of the next hop only after E0's last
       read of the older half, and holds the sixteenth until the hop can start.
     - ``workload`` (``pcm_in_valid`` held high, bit-exact), and an RTL
       assertion in the sequencer that no sample enters the older half early.
   * - R2
     - A core reset after loading cleared the parameter words of S and the
       descriptor flops, so every later hop was silent.
     - high
     - The clear covers C0, C1, C2 and the skip words of S only. The descriptor
       flops have no reset. Register accesses wait for the clear.
     - ``core_reset``: a reset mid-traffic, then hops with no reload, bit-exact
       against the model's reset.
   * - R3
     - The kit's macro models OR each write into the old word and start unknown,
       so a cache slot written twice reads the OR of both values.
     - high
     - Plain-write models with the kit's pin names in ``tb/macros/``, named
       under each macro in ``signoff/blustery_tcn.toml``.
     - ``workload``, which writes every cache slot many times, and the unit
       test of the macro models (a word written twice reads the second value).
   * - R4
     - A 32-bit write of two scales into a 64-bit S word clears the other two
       scales, because the macro has no write mask.
     - medium
     - Every parameter write is a read-modify-write of the S word through a
       64-bit staging register.
     - ``registers``: neighbouring parameter words written in several orders,
       every one read back.
   * - R5
     - The host clears the enable bit in the middle of a full hop and loads new
       OUT rows at once. OUT then runs on mixed weights.
     - high
     - A disable takes effect at the end of the running hop. Configuration
       accesses are served only while idle, and are dropped and flagged
       otherwise.
     - ``reload``: the running hop matches the old weights, the early writes
       are refused, and the writes after idle take effect.
   * - R6
     - ``rst_n`` falls just after an edge with ``pcm_in_valid`` and
       ``pcm_in_ready`` high, and the ready flop still reads 1 at the next edge.
       The same holds for ``pcm_out_valid`` and ``reg_ack``.
     - medium
     - Every ready, valid, acknowledge and hop output is its flop ANDed with
       the inverted synchronized reset of its domain.
     - A bench assertion in every run that no transfer completes at an edge
       where its domain is in reset, in ``core_reset`` and ``reg_reset``.
   * - R7
     - The first synthesis sets LANES to 16, and a full hop then needs 3,072
       MAC cycles, above the 1,936-cycle bound of 32 lanes.
     - medium
     - The bound is the MAC cycles of a full hop at the lane count built,
       plus 400. A change of LANES is stated with the first synthesis, and
       the bound is then 3,472 cycles. The sign-off limits lock 3,472 cycles
       for both the latency and the hop figure.
     - The first synthesis record in ``runs/`` (000), with the cell count of
       each LANES value tried. LANES was set to 16. The sign-off run of run
       017 measured 3,085 cycles of latency and 3,091 cycles from
       ``hop_start`` to ``hop_done`` (``runs/signoff.csv``).
   * - R8
     - Fixing hold at the fast corner on 1,892 SRAM input pins needs about
       five buffers each, more than the whole buffer budget.
     - medium
     - Hold is fixed once at the root of each shared address, write-data and
       enable net, and the buffers are counted from the first clock-tree run.
     - The clock-tree and routing records in ``runs/`` (005, 007, 008, 011,
       013, 016, 017 and 020). With the stack gap of run 010, repair after
       the tree put 63 hold buffers in front of the 1,892 SRAM input pins. On the frozen
       RTL of run 013 the fast-corner hold slack there is +7.3 ps after the
       tree and +10.1 ps after global routing, and sign-off of the routed
       block gives -1.3 ps at one input of C0 at the fast corner. In run 016
       the tree stage put 62 hold buffers there (+7.3 ps FF after the tree,
       +10.5 ps after global routing, +4.8 ps on the final database). On the
       final database of run 020, with the scan chains ordered by clock gate,
       62 hold buffers stand in front of the 1,892 SRAM input pins, and the
       hold slack there is +1.3 ps FF, +26.0 ps TT and +59.9 ps SS.
       Sign-off's functional hold passes at every corner in run 020, +1.3 ps
       FF at worst, at the write data input ``wd_in[23]`` of C0.
   * - R9
     - Reset asserted asynchronously reaches the synchronous-reset flops at
       different times around an edge. A skip write to S word 0xC4 can keep its
       enable while its address bits clear, and so overwrite scale word 0x04.
     - high
     - Both resets pass through plain two-flop synchronizers and are asserted
       and released on a clock edge. The reset net is timed like any other
       path, and a reset must be held for four cycles.
     - ``core_reset`` and ``reg_reset`` (R6 assertion and bit-exact hops after
       the reset), and the timing of the reset nets in the ``func`` mode.
   * - R10
     - A core reset lands while the eighth word of a weight row waits for its
       acknowledge. The request is served again after the clear, and a reset
       staging register would write zeros over the row.
     - high
     - Every weight and parameter access is a whole-word read-modify-write,
       so a repeated or resumed access gives the same row.
     - ``load_reset``: a core reset at several steps of a row load and of a
       parameter load, then every word read back.
   * - R11
     - The host clears the enable bit between hops with five samples of the
       next hop accepted. Read as "at the next hop boundary", the engine waits
       for eleven samples that never come and never shows idle.
     - medium
     - A disable acts at once when no hop runs. ``pcm_in_ready`` is low while
       disabled, and accepted samples are kept for the next hop.
     - ``disable``: idle within a few cycles, no samples taken while
       disabled, and bit-exact hops after the enable.
   * - R12
     - The overlap-add writes two samples a cycle. When both samples of pair 0
       clip (``o = 20,000`` and ``v = 15,000`` in each), a counter enabled by
       one flag adds 1, so a frame of 16 clipped samples counts 8. Pairs 8 to
       15 form sums for the next overlap that are never output, and one of
       them can overflow and be counted.
     - high
     - Two flags with each pair written to the output buffer and none for
       pairs 8 to 15, so ``COUNT`` adds 0, 1 or 2 a cycle.
     - ``clip``: frames in which both, one or neither sample of a pair clips,
       and a sum of pairs 8 to 15 that overflows, with ``COUNT`` against the
       model after every hop. ``workload`` also checks ``COUNT`` after every
       hop.
   * - R13
     - ``COUNT`` is 5 and ``rst_n`` is held low for four cycles in
       mid-traffic. No flag and no access arrive during the reset, so a gate
       enabled by the flags alone never clocks the synchronous clear, and the
       first read after the cache clear returns 5. At power-up ``COUNT`` stays
       unknown.
     - high
     - The counter's clock gate is enabled by the core reset as well as by the
       flags.
     - ``core_reset``: a core reset in mid-traffic with ``COUNT`` above 0, and
       a CLIP read in the first cycle after the clear ends, which returns 0.
       The project's four-state reset simulation, with ``COUNT`` known after
       reset.
   * - R14
     - Software reads CLIP (0), two samples clip, and then its clearing write
       is served about 40 cycles later and erases them. A clearing write
       repeated after a register-port reset erases the clips in between too.
     - medium
     - CLIP is read-only and wraps modulo 65,536. Writes have no effect, and
       software takes the difference of two reads.
     - ``clip``: CLIP reads during and between frames, and writes that change
       nothing. ``reg_reset``: a register-port reset in the middle of a CLIP
       read, with no event lost. A wrap test that carries ``COUNT`` past
       65,535.
   * - R15
     - One ICGx1 drives the 16 counter flops, about 7.6 fF of clock pins
       before wire, which gives about 70 ps of clock slew at TT against the
       60 ps limit. The ECO's design repair does not touch clock nets.
     - medium
     - The clock tree builder buffers the gated net like every other gate's,
       and the sign-off run judges its slew at TT.
     - The sign-off run of run 027 (clock slew at TT): the worst clock pin
       of the block is ``u_control.clip_count[0]``, at 52.5 ps, and no pin
       is over 60 ps.

Figures confirmed
-----------------

The cycle and byte totals (1,536 MAC cycles and 49,152 weight bytes in a full
hop), the buffer sizes, the skip pairing and the weight path budget were
recomputed and agree with :doc:`plan`. The skip pairing and the standard
descriptors are also checked by the reference model, which computes the network
once from its tensors and once through the descriptors and the memory layout,
and compares the two.

For release 1.1 the review confirmed that address 0x0004 and ``INFO`` bits
23:16 are free in release 1.0, that 16 added flops keep the 24 chains within
one flop of each other when each goes into a different ``clk`` chain, and that
the Vt budget leaves room to recover the setup, about 50 ps, that one more gate
of decode costs on the register read path.
