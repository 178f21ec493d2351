Blustery-TCN interface
======================

Blustery-TCN takes 16-bit PCM samples from the audio front end, sends enhanced
samples to the playback mixer, and marks each hop to the audio DSP. A host loads
the weights, descriptors and parameters through a four-phase register port on its
own clock. This document gives everything that is seen at the ports and in the
registers. The arithmetic and the schedule are in :doc:`plan`. Release 1.1 adds
one register, CLIP, which counts the output samples that clipped. It also
mends two faults of release 1.0: a ``RESIDUAL`` layer followed by another could
add that layer's taps as its residual input, and an access in flight under a
core reset could complete or be served again depending on the phase of
``reg_clk``.

Ports
-----

=================  =====  =====  ========  ==========================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ==========================================
clk                in     1                core clock, 1.0 GHz
rst_n              in     1      async     core reset, active low
reg_clk            in     1                register port clock, 200 MHz
reg_rst_n          in     1      async     register port reset, active low
pcm_in_valid       in     1      clk       input sample offered
pcm_in_ready       out    1      clk       input sample accepted when both are high
pcm_in_data        in     16     clk       input sample, two's complement
pcm_out_valid      out    1      clk       output sample offered
pcm_out_ready      in     1      clk       output sample taken when both are high
pcm_out_data       out    16     clk       output sample, two's complement
hop_start          out    1      clk       one-cycle pulse when a hop starts
hop_done           out    1      clk       one-cycle pulse when a hop's frame is ready
reg_req            in     1      reg_clk   register request, four-phase
reg_write          in     1      reg_clk   1 for a write, 0 for a read
reg_addr           in     16     reg_clk   register word address
reg_wdata          in     32     reg_clk   write data
reg_ack            out    1      reg_clk   register acknowledge, four-phase
reg_rdata          out    32     reg_clk   read data, valid while ``reg_ack`` is high
scan_mode          in     1                1 in scan shift, 0 in functional use
scan_en            in     1                scan enable, 0 in functional use
scan_in            in     24               scan chain inputs
scan_out           out    24               scan chain outputs
=================  =====  =====  ========  ==========================================

Every data input is registered by the first flop behind it, and every output
comes from a flop, through only its reset gate. ``pcm_out_data`` holds the last
sample offered while ``pcm_out_valid`` is low, and is zero after a core reset.
``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, and during a
register-port reset, when it may take the result of the access in flight. In
functional use, tie ``scan_mode``, ``scan_en`` and ``scan_in`` low.

PCM streams
-----------

A sample moves at a rising edge of ``clk`` at which valid and ready are both
high. The front end must hold ``pcm_in_data`` and ``pcm_in_valid`` until the
sample is taken, and the block holds ``pcm_out_data`` and ``pcm_out_valid`` in
the same way. Samples may arrive at one a cycle.

``pcm_in_ready`` is high when all of these hold:

- the core is out of reset, and the cache clear after reset has ended
- ``CTRL.ENABLE`` is 1
- for the first 15 samples of a hop, the running hop, if any, has passed the
  window layer's last read of the older window half, which is its MAC cycle
  ``32 * G + 16`` with ``G`` the ``GROUPS`` field of entry 0 (cycle 48 of the
  standard network with 32 lanes, and twice that with 16 lanes), so the first
  of them can be taken ``2 + (32 * G + 16) * 32 / LANES`` cycles after the edge
  that takes the sixteenth sample (98 for the standard network with 16 lanes)
- for the sixteenth sample, no hop is running and the output buffer is empty

Accepting the sixteenth sample starts the hop. ``hop_start`` is high for the one
cycle after that edge. The hop's output frame of 16 samples is offered on
``pcm_out`` in order, each sample as soon as it has been computed, and
``hop_done`` is high for one cycle, at most two cycles after the last sample of
the frame has been written into the output buffer. Every hop produces exactly one frame. The
frame of hop ``n`` belongs to the input of hop ``n-3``, and the frames of hops 0
to 2 come from silence.

The latency of a hop is the number of cycles from the edge at which its
sixteenth sample is accepted to the edge at which the first sample of its frame
is taken, with ``pcm_out_ready`` high. It is at most 3,472 cycles, the 3,072
MAC cycles of a full hop with the 16 lanes of this block plus 400, and so is
the time from ``hop_start`` to ``hop_done``. Both bounds are locked in the
sign-off limits, and the workload of the sign-off run of run 017 measured 3,085
and 3,091 cycles. When the mixer holds ``pcm_out_ready`` low, the frame waits
in the output buffer, and the next hop cannot start until the buffer is empty,
so no sample is ever lost or reordered.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises until it falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again only after
   it has seen ``reg_ack`` low.

Only one access is in flight, so two accesses never meet in the block. With
``reg_clk`` at 200 MHz, ``reg_ack`` rises four to six ``reg_clk`` edges after the
edge that first samples ``reg_req`` high, because the request and the
acknowledge each cross two synchronizer flops, and falls one edge after the edge
that samples ``reg_req`` low. ``reg_clk`` must be at least three times slower
than ``clk``. At any allowed ratio ``reg_ack`` rises at least four ``reg_clk``
edges and at most four ``reg_clk`` cycles plus ten ``clk`` cycles after the edge
that first samples ``reg_req`` high, outside a cache clear. A request held
across a register-port reset counts from the first edge after ``reg_rst_n`` is
sampled high.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. Reads of unmapped addresses and reserved
bits return zero, and writes to them are acknowledged and have no effect.

===============  ===========  ======  ============================================
Address          Name         Access  Contents
===============  ===========  ======  ============================================
0x0000           CTRL         RW      bit 0 ENABLE, 0 after a core reset
0x0001           STATUS       RO/W1C  bit 0 IDLE, bit 1 REFUSED (write 1 to
                                      clear), bit 3 RUNNING
0x0002           HOP_COUNT    RO      bits 31:0, hops started since the core
                                      reset, wrapping to 0
0x0003           INFO         RO      bits 7:0 LANES, bits 15:8 descriptor entries,
                                      bits 23:16 REVISION (0 in release 1.0, 1 in
                                      release 1.1)
0x0004           CLIP         RO      release 1.1 only, bits 15:0 COUNT, output
                                      samples that clipped since the last core
                                      reset, modulo 65,536
0x0100..0x013F   DESC         RW      entry ``(addr >> 2) & 15``, word ``addr & 3``
0x2000..0x217F   PARAM        RW      S word ``(addr - 0x2000) >> 1``, bits 31:0 at
                                      even addresses and bits 63:32 at odd ones
0x4000..0x6FFF   WEIGHT       RW      row ``(addr - 0x4000) >> 3``, word ``addr & 7``
                                      holding row bits ``32w+31:32w``
===============  ===========  ======  ============================================

``STATUS.IDLE`` is 1 when the engine is stopped (``ENABLE`` is 0 and no hop runs)
and no cache clear runs. No access is served during the clear, so a read of
``STATUS`` always finds the clear over. ``RUNNING`` is 1 while a hop runs. It is
1 from the edge that takes the sixteenth sample to the edge at which
``hop_done`` rises. ``HOP_COUNT`` is 0 after a core reset and counts up at each
``hop_start``.

The descriptor fields are given in :doc:`plan`. Descriptor words can be read at
any time. Parameters are the scale and shift words of S (S words 0 to 191);
PARAM addresses above 0x217F are unmapped, so the skip words are not visible.

Output clipping counter
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 counts the output samples that clip, so that the audio DSP can
lower its input gain. ``CLIP.COUNT`` counts every output sample ``y[i]`` whose
sum ``o[i] + v[i]`` lay outside the INT16 range, -32,768 to 32,767, before
``sat16`` (see the overlap-add in :doc:`plan`). A sample is counted at the edge
at which it is written to the output buffer, whether or not the mixer has taken
it. The sums that form the next frame's overlap are not output and are never
counted. Two samples are written at a time, so ``COUNT`` adds 0, 1 or 2 at an
edge.

``COUNT`` is 0 after a core reset, counts up, and wraps from 65,535 to 0. A
register-port reset keeps it. CLIP is served like CTRL and STATUS, also while
a hop runs, and is never refused. A read returns the count before the edge at
which the access is served. A write to CLIP is acknowledged and has no effect.
In release 1.0 address 0x0004 is unmapped and reads zero, so check that
``INFO.REVISION`` is at least 1 before you use CLIP.

To find how many samples clipped, keep the last count that you read and take
the difference of a new read and that value modulo 65,536 (in C,
``(uint16_t)(now - before)``). At most 16 samples clip in a 1 ms hop, so
``COUNT`` wraps no sooner than every 4.1 s, and the difference is exact when
you read CLIP at least that often. No access changes the count, so a read that
is lost, or repeated after a register-port reset, loses no event. A core reset
clears ``COUNT``, so take 0 as the old value after one.

Configuration while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to DESC, PARAM and WEIGHT, and reads of PARAM and WEIGHT, are served only
while ``STATUS.IDLE`` is 1. Otherwise the block acknowledges the access, drops a
write, returns zero for a read, and sets ``STATUS.REFUSED``. A hop therefore
never sees a half-written layer.

To change the network, clear ``CTRL.ENABLE``, wait for ``STATUS.IDLE``, write
the new values, and set ``ENABLE`` again. Clearing ``ENABLE`` stops the engine
at once when no hop runs, and otherwise at the end of the running hop, which
completes with the old values. Samples that were accepted for the next hop stay
in the window and belong to the first hop after ``ENABLE`` is set again.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - CTRL write and a PCM sample at the same edge
     - the sample is taken under the old ENABLE; the new value acts from the
       next cycle
   * - ENABLE cleared in the cycle a sixteenth sample is taken
     - the hop starts and runs to its end
   * - STATUS write of REFUSED while an access is refused
     - cannot happen, since one access is in flight
   * - WEIGHT or PARAM write to a word of the same row or S word as an earlier
       write
     - each write replaces only its own 32 bits, in the order of the accesses
   * - Register access during the cache clear
     - waits until the clear ends
   * - STATUS or HOP_COUNT read, or configuration access, served at the edge
       at which a hop starts or ends
     - judged by the state before that ``clk`` edge
   * - pcm_out sample taken in the cycle a new frame would be written
     - the new frame is never written before the old one has been sent
   * - CLIP read served at the edge at which a sample clips
     - the read returns the count before that edge, and the sample shows in the
       next read
   * - Both samples of an output pair clip at one edge
     - ``COUNT`` adds 2 at that edge
   * - A sample clips while ``COUNT`` is 65,535
     - ``COUNT`` wraps to 0, or to 1 when both samples of the pair clip, and
       the difference of two reads modulo 65,536 still counts them
   * - CLIP read or write while a hop runs
     - served and never refused, and ``STATUS.REFUSED`` is not set
   * - CLIP write
     - acknowledged, with no effect on ``COUNT``
   * - ``rst_n`` alone, with no sample written and no access during the reset
     - ``COUNT`` is cleared all the same, and the first read after the cache
       clear returns 0
   * - ``reg_rst_n`` alone while samples clip
     - ``COUNT`` is kept and counts on
   * - CLIP read in flight when ``rst_n`` is asserted
     - returns the count from before the reset when the core served it before
       the reset acts, and otherwise the cleared count or a newer one
   * - CLIP read in flight when ``reg_rst_n`` is asserted
     - served whole or not at all, and a read that the host repeats returns the
       count at the edge at which it is served

Resets
------

Each reset must be held low for at least four cycles of its own clock. It acts
from the second rising edge of its clock after the port is sampled low, and from
that edge until the third edge after the port is sampled high the domain's ready,
valid, acknowledge and hop outputs are low. The other domain keeps running.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - What
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - CTRL, STATUS, HOP_COUNT
     - cleared
     - kept
   * - Window, overlap and output buffers
     - cleared (partial frames lost)
     - kept
   * - Caches C0, C1, C2, skip words
     - cleared in 256 cycles
     - kept
   * - Weights, parameters, descriptors
     - kept
     - kept
   * - ``CLIP.COUNT`` (release 1.1)
     - cleared
     - kept
   * - pcm_in_ready, pcm_out_valid, hops
     - low during reset and clear
     - unaffected
   * - reg_ack
     - unaffected
     - low
   * - Access in flight
     - Completes as if there were no reset when the core served it at an
       earlier ``clk`` edge than the one at which the reset acts. ``reg_ack``
       then rises as usual with the read data of that serve, and a write takes
       effect before the reset clears what it clears. Any other access waits
       and is served once after the clear.
     - served whole or not at all

An access is in flight from the edge that first samples ``reg_req`` high until
``reg_ack`` rises. Under a core reset its outcome depends only on where the
reset falls in ``clk`` cycles relative to the edge at which the core serves the
access, not on the phase of ``reg_clk``.

After a core reset the network restarts from silence: the next hop is hop 0,
with the weights, descriptors and parameters that were loaded before. Weights,
parameters and descriptors keep every write, so a load that a core reset
interrupts needs no special handling by the host. A register that the reset
clears, such as ``CTRL.ENABLE``, must be written again after the clear.

Scan
----

In scan shift, set ``scan_mode`` and ``scan_en`` to 1 and drive both clock ports
with the scan clock of at most 100 MHz. Each of the 24 chains runs from
``scan_in[i]`` to ``scan_out[i]``, and neighbouring flops on a chain share a
clock gate wherever they can. The ``reg_clk`` flops sit inside the last chain
between two ``clk`` flops, with a lockup latch at each passage between the
trees, so every chain begins and ends on a ``clk`` register. The scan flops have
only an inverting output, so a chain may invert data. The chain order is written by the flow into ``build/flow/scan_chains.txt``.
