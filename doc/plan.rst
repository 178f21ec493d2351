Blustery-TCN specification
==========================

Blustery-TCN enhances one 16 kHz voice stream in hops of 16 samples. It runs a
causal U-shaped temporal convolution network on an INT8 multiply-accumulate
array of 16 lanes (``LANES``, 16 or 32) at 1.0 GHz, and idles for most of each
1 ms hop. This document is the
specification of the block: the network and its schedule, the exact arithmetic,
the memories and their access schedule, the registers, the resets, the pipeline
and the floorplan. What you see at the ports is given in :doc:`interface`.
Release 1.1 adds a counter of clipped output samples, described under the
registers, and is laid out from its own RTL in the floorplan of release 1.0.

Network
-------

A hop starts when its sixteenth input sample is accepted. The hop index ``n``
counts hops from 0 after a core reset. The layer sequencer walks the descriptor
table from entry 0 to entry 15, and runs every valid entry whose period matches
the hop. A layer with period ``P`` runs in hops where ``n mod 2**P = 2**P - 1``.

The standard network uses entries 0 to 13 as below. Entries 14 and 15 are spare
and have their valid bit clear. Cycle counts are for 32 lanes and double with 16.

======  =========================================  ========  ======  =====  ======  ======
Entry   Layer                                      Inputs    Groups  Taps   Period  Cycles
======  =========================================  ========  ======  =====  ======  ======
0       E0, window of 32 samples, stride 16        32        2       32     0       64
1       E1, kernel 2, stride 2                     64        1       128    1       128
2       E2, kernel 4, stride 2                     32        1       128    2       128
3-10    T1 to T8, kernel 3, dilations 1 2 4 8 1    32        1       96     2       8 x 96
        2 4 8, residual add
11      D2, transposed, two phases                 T8, E2    2       64     2       128
12      D1, transposed, two phases                 D2, E1    4       64     1       256
13      OUT, transposed, kernel 32, stride 16      D1 phase  1       64     0       64
======  =========================================  ========  ======  =====  ======  ======

A hop in which every layer runs (``n mod 4 = 3``) takes 1,536 MAC cycles and
reads each of the 49,152 weight bytes once. Hops with ``n mod 4 = 1`` run E0,
E1, D1 and OUT (512 cycles), and even hops run E0 and OUT (128 cycles).

The skip pairing follows from the schedule. D2 at hop ``4m+3`` uses the E2 step
of the same hop. D1 step ``k`` runs at hop ``2k+3`` and uses E1 step ``k``, which
was computed at hop ``2k+1``. D2 phase ``p`` of step ``m`` feeds D1 step
``2m+p``. D1 step ``k`` gives output steps ``2k`` (phase 0) and ``2k+1`` (phase
1), and OUT at hop ``n`` takes output step ``n-3``. The output frame of hop ``n``
therefore belongs to the input frame of hop ``n-3``.

MAC cycles
~~~~~~~~~~

A layer computes ``32 * Groups`` output channels. For each group ``g`` in turn,
and for each tap ``t`` of the layer's input in order, one MAC cycle reads weight
row ``32 * ROW_BASE + g * Taps + t`` and multiplies its 32 bytes by the one
activation of tap ``t``. Byte ``l`` of the row (bits ``8l+7:8l``) is the weight of
output channel ``32g + l`` and is applied by lane ``l``.

The taps of a layer are, in order:

1. The skip input, when ``SKIP_IN`` is set: 32 bytes from S.
2. The main input: ``KERNEL`` steps, oldest first, each of ``8 * STEP_WORDS``
   bytes in byte order. Step ``j`` (``j = 0`` to ``KERNEL-1``) is taken from slot
   ``((n >> RATE) - LAG - (KERNEL-1-j) * DILATION) mod SLOTS`` of the input
   buffer.

For the window layer (``WINDOW`` set) the taps are the 32 window activations
``a[0]`` to ``a[31]`` instead, oldest sample first.

The number of taps per group is therefore 32 for the window layer, and
``32 * SKIP_IN + KERNEL * 8 * STEP_WORDS`` otherwise. The oldest inputs and the
skip input come first, so that the newest step, which the layer before has just
written, is read last.

Arithmetic
----------

All values are two's complement. ``rhe(v, s)`` is ``v / 2**s`` rounded to the
nearest integer with ties to even, and equals ``v`` for ``s = 0``. In integers,
with ``q = floor(v / 2**s)`` and ``r = v - q * 2**s``, the result is ``q + 1``
when ``r > 2**(s-1)``, or when ``r = 2**(s-1)`` and ``q`` is odd, and ``q``
otherwise. ``sat8`` and ``sat16`` clamp to ``[-128, 127]`` and
``[-32768, 32767]``.

Window
~~~~~~

The window coefficients are ``w[j] = round(32767 * sin(pi * (j + 0.5) / 32))``
for ``j = 0`` to 31, as unsigned 15-bit values. They are symmetric
(``w[j] = w[31-j]``), and the first eight are 1608, 4808, 7962, 11039, 14010,
16846, 19519, 22005. The window of hop ``n`` holds ``x[j]``, the 16 samples of
hop ``n-1`` (``j = 0`` to 15) followed by the 16 samples of hop ``n``. Before the
first hop after a reset, the samples of the previous hop are zero. The window
activation is

``a[j] = sat8(rhe(x[j] * w[j], 23))``

Each accepted sample is converted twice, with ``w[16+i]`` for its own hop and
with ``w[i]`` for the next hop, where ``i`` is its position in the hop. Only the
two INT8 results are stored.

Accumulation
~~~~~~~~~~~~

Lane ``l`` sums ``weight * activation`` over the taps of a group, both INT8, in
an INT32 accumulator that starts from zero. No bias is added. The largest layer
has 128 taps, so the sum never overflows.

Requantization
~~~~~~~~~~~~~~

Each output channel ``c`` has a signed 16-bit scale and a 5-bit shift, bits
4:0 of its shift byte. Bits 7:5 of the byte are stored and read back, and have
no effect. The result of accumulator ``acc``
is

1. ``v = rhe(acc * scale, shift)``, exact in 48 bits
2. ``v = sat16(v)`` for a ``WIDE`` layer, else ``v = sat8(v)``
3. ``v = max(v, 0)`` when ``RELU`` is set
4. ``v = sat8(v + x[c])`` when ``RESIDUAL`` is set, where ``x[c]`` is the
   activation of tap ``Taps - 32 + c``, the last 32 bytes of the newest step of
   the main input (channel ``c`` of a 4-word step, byte ``32 + c`` of an 8-word
   step)

Channel ``c`` of group ``g`` uses parameter channel
``32 * PARAM_BASE + 32 * (g & PARAM_MASK) + c``. The two phases of D2 and of D1
therefore share their parameters, and the 14 layers use 512 parameter channels.

Overlap-add
~~~~~~~~~~~

The ``WIDE`` layer (OUT) gives 32 INT16 values ``o[0]`` to ``o[31]``. The
overlap buffer ``v[0]`` to ``v[15]`` holds the second half of the previous
frame and is zero after a reset. The hop's output samples are
``y[i] = sat16(o[i] + v[i])`` for ``i = 0`` to 15, sent in order of ``i``, and the
overlap buffer then takes ``v[i] = o[16+i]``. There is no rounding step in the
overlap-add.

The overlap-add takes the 32 values of OUT from the requantizers as 16 pairs,
one a cycle, and adds the overlap to each pair in two 17-bit sums. Pairs 0 to 7
give the output samples ``y[2k]`` and ``y[2k+1]`` and are written to the output
buffer. Pairs 8 to 15 are ``o[16]`` to ``o[31]``, which are kept as the next
overlap, and their sums are not output. In release 1.1 the overlap-add also
gives two clip flags, ``clip_even`` and ``clip_odd``, with each pair that it
writes. A flag is high when its pair is written (pairs 0 to 7 only) and bit 16
of its lane's sum differs from bit 15, that is when ``o[i] + v[i]`` lies outside
``[-32768, 32767]`` before ``sat16``. Pairs 8 to 15 give no flag.

Descriptor table
----------------

The table has 16 entries of four 32-bit words. Its flops have no reset, so a
core reset keeps the network. Reserved bits read as zero. Word 3 of each entry
follows word 2 at register address ``0x0100 + 4 * entry + word``.

Word 0, the layer:

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
0        VALID         the entry is run
2:1      PERIOD        runs in hops with ``n mod 2**PERIOD = 2**PERIOD - 1``
4:3      GROUPS        number of 32-channel output groups, minus 1
10:5     ROW_BASE      first weight row, divided by 32 (0 to 47)
14:11    PARAM_BASE    first parameter channel, divided by 32
16:15    PARAM_MASK    group bits that select parameters (0, 1 or 3)
17       RELU          clamp negative results to zero
18       RESIDUAL      add the newest input step (single group only)
19       WIDE          INT16 results to the overlap-add, not to a buffer
20       WINDOW        taps are the 32 window activations
=======  ============  =====================================================

Word 1, the main input:

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
1:0      MEM           0 C0, 1 C1, 2 C2, 3 S
9:2      BASE          first word of the buffer
10       STEP_WORDS    words per step: 0 for 4 (32 bytes), 1 for 8 (64 bytes)
15:11    SLOTS         number of slots minus 1 (1, 2, 4, 8, 16 or 32 slots)
17:16    RATE          slot index counts ``n >> RATE``
20:18    LAG           extra steps back
22:21    KERNEL        kernel size minus 1
24:23    DILATION      log2 of the dilation
=======  ============  =====================================================

Step ``j`` occupies words ``BASE + slot * STEP_WORDS`` onwards, where ``slot`` is
the slot index of the formula above.

Word 2, the skip input, read before the main input:

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
0        SKIP_IN       a 32-byte skip input comes first
6:1      BASE          first word in S, minus 192
7        SLOTS         number of slots minus 1 (1 or 2)
9:8      RATE          slot index counts ``n >> RATE``
10       LAG           extra step back
=======  ============  =====================================================

The skip input occupies S words ``192 + BASE + 4 * slot`` to ``+3``, with
``slot = ((n >> RATE) - LAG) mod SLOTS``.

Word 3, the outputs:

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
1:0      MEM           0 C0, 1 C1, 2 C2, 3 S
9:2      BASE          first word of the output buffer
11:10    STEP_WORDS    words per slot: 0 for 4, 1 for 8, 2 for 16
16:12    SLOTS         number of slots minus 1
17       SKIP_OUT      also write the result to S
23:18    SKIP_BASE     first word in S, minus 192
24       SKIP_SLOTS    number of skip slots minus 1 (1 or 2)
=======  ============  =====================================================

Word ``w`` (0 to 3) of group ``g`` is written to word
``BASE + slot * STEP_WORDS + 4g + w`` with ``slot = (n >> PERIOD) mod SLOTS``,
and, with ``SKIP_OUT``, also to S word
``192 + SKIP_BASE + 4 * ((n >> PERIOD) mod SKIP_SLOTS) + 4g + w``. A word holds
eight INT8 channels, channel ``8w`` in bits 7:0. A ``WIDE`` layer writes no
buffer.

Output ``SLOTS`` is 1, 2, 4, 8, 16 or 32 slots, and output ``STEP_WORDS`` is 0,
1 or 2. Every word that a layer reads or writes lies in words 0 to 255 of its
memory, and no output or skip output falls in S words 0 to 191.
``PARAM_BASE + (g & PARAM_MASK)`` is at most 15. Only entry 0 sets ``WINDOW``,
and it sets neither ``SKIP_IN`` nor ``RESIDUAL``. A ``WIDE`` layer does not set
``RESIDUAL``. A layer of more than one group writes no word that it reads.
Exactly one valid entry sets ``WIDE``. It is the last valid entry, with
``PERIOD`` 0 and ``GROUPS`` 0, and other tables are not supported.

Standard descriptors
~~~~~~~~~~~~~~~~~~~~

The standard network sets the fields below. The flags ``RELU`` and ``RESIDUAL``
and the parameters are a matter of training, and the test cases draw them at
random.

=====  ========  ==========  ===========================================  ==================================
Entry  Row base  Param base  Main input                                   Outputs
=====  ========  ==========  ===========================================  ==================================
E0     0         0, mask 1   window                                       C2 0, 8 words, 2 slots
E1     2         2           C2 0, 8 words, 2 slots, kernel 2, rate 0     C2 16, 4 words, 4 slots; skip 4, 2
E2     6         3           C2 16, 4 words, 4 slots, kernel 4, rate 1    C0 0, 4 slots; skip 0, 1 slot
T1     10        4           C0 0, 4 slots, kernel 3, dilation 1, rate 2  C0 16, 8 slots
T2     13        5           C0 16, 8 slots, dilation 2                   C0 48, 16 slots
T3     16        6           C0 48, 16 slots, dilation 4                  C0 112, 32 slots
T4     19        7           C0 112, 32 slots, dilation 8                 C1 0, 4 slots
T5     22        8           C1 0, 4 slots, dilation 1                    C1 16, 8 slots
T6     25        9           C1 16, 8 slots, dilation 2                   C1 48, 16 slots
T7     28        10          C1 48, 16 slots, dilation 4                  C1 112, 32 slots
T8     31        11          C1 112, 32 slots, dilation 8                 C2 32, 1 slot
D2     34        12, mask 0  skip S 192, 1 slot; C2 32, 1 slot            C2 36, 1 slot (phases at +0, +4)
D1     38        13, mask 1  skip S 196, 2 slots, rate 1, lag 1;          C2 44, 16 words, 1 slot
                             C2 36, 2 slots, rate 1, lag 1
OUT    46        15          C2 44, 8 words, 2 slots, rate 0, lag 1       overlap-add (``WIDE``)
=====  ========  ==========  ===========================================  ==================================

All main inputs of T1 to T8 have 4-word steps and rate 2. ``model/`` writes
these descriptors for every test case.

Memories
--------

================  =================  =====  ==========================================
Name              Macro              Words  Contents
================  =================  =====  ==========================================
W0 to W5          fakeram7_256x256   256    weight rows 0 to 1,535, bank = row / 256
C0                fakeram_256x64     256    input buffers of T1 to T4 (words 0 to 239)
C1                fakeram_256x64     256    input buffers of T5 to T8 (words 0 to 239)
C2                fakeram_256x64     256    inputs of E1, E2, D2, D1, OUT (words 0 to 59)
S                 fakeram_256x64     256    scales (0 to 127), shifts (128 to 191),
                                            skip tensors (192 to 255)
================  =================  =====  ==========================================

Each TCN buffer holds ``2d+1`` steps rounded up to a power of two, so the
oldest step that a layer reads is never overwritten before it is read. Scale
word ``i`` holds channels ``4i`` to ``4i+3``, channel ``4i`` in bits 15:0. Shift
word ``128 + j`` holds channels ``8j`` to ``8j+7``, channel ``8j`` in bits 7:0.

Every macro is single-port, with one access per cycle, and only the weight bank
that is read has its chip enable set. The project's simulation models of both
macros write the new word in place; the kit's models OR it into the old one.

Access schedule
~~~~~~~~~~~~~~~

=================  ======================================  =========================
Requester          Accesses                                Priority
=================  ======================================  =========================
Drain              S parameter reads, buffer and skip      fixed cycles, never waits
                   writes
Tap fetch          C0, C1, C2 or S reads, one word per     any cycle that the drain
                   eight MAC cycles                        leaves free
MAC                weight bank reads, one row a cycle      only user while a hop runs
Register port      weights and parameters                  only while disabled and
                                                           idle
Cache clear        C0, C1, C2 and S words 192 to 255       only after a core reset
=================  ======================================  =========================

The drain of a group takes 16 cycles and works in frames of four cycles, each
frame requantizing eight channels. In every frame S serves two scale reads and
one shift read in three fixed cycles, and the fourth cycle carries the frame's
buffer write, and its skip write when ``SKIP_OUT`` is set. A tap fetch waits for
a free cycle. It fetches ahead into a two-word buffer and may run one layer
ahead of the issue, so a full hop loses no MAC cycle to waiting. A layer's
output buffer and its skip output must not both be in S, because both writes
would fall in the same cycle.

A tap fetch also waits while the word it reads is still to be written by the
drain of an earlier layer. The tap gather tracks the words of every drain in
flight, so only a fetch of such a word waits. A coarser rule that waits for
the whole drain of the layer before would stall OUT by about 27 cycles at odd
hops, although OUT reads only words of D1 that were written a group earlier. In
the measured full hop the interlock costs no MAC cycle.

Register accesses to weights and parameters read the addressed macro word into a
staging register (256 bits for weights, 64 bits for S), replace the addressed
32 bits, and write the word back. Every 32-bit word can therefore be written
alone and in any order, and writing a word twice leaves the same result. The
staging registers have no reset.

Clocks and resets
-----------------

=========  ==========  ====================================  ====================
Clock      Period      Domain                                Reset
=========  ==========  ====================================  ====================
clk        1.0 ns      every unit except the register port   ``rst_n``
reg_clk    5.0 ns      register port handshake               ``reg_rst_n``
=========  ==========  ====================================  ====================

The clocks are asynchronous to each other. Each reset port passes through a
two-flop synchronizer of plain flops, so a reset is asserted and released on an
edge of its own clock. Every flop of the domain has a synchronous reset from the
synchronizer, or none. A reset must stay low for at least four cycles of its
clock. It acts from the second rising edge after the port is sampled low, and
the logic runs again from the third edge after the port is sampled high.

Every ready, valid, acknowledge and hop output is its flop ANDed with the
inverted synchronized reset of its domain, so that no transfer completes at an
edge where the logic behind the port is in reset.

A core reset alone clears the core: the control and status registers, the hop
counter, the window, overlap and output buffers, and the pipeline. It keeps the
weights, the descriptor table and the parameters, and the sequencer then clears
C0, C1, C2 and S words 192 to 255 in 256 cycles, so the network restarts from
silence. No hop starts and no register access is served until the clear ends.
The core reset does not reach the register port's request synchronizer or its
acknowledge level, so an access in flight that the core served at an earlier
edge than the one at which the reset acts completes with the result of that
serve. A write to a register that the reset clears is then cleared. Any other
access in flight is served once after the clear.

A register reset alone clears the register-port handshake. A request in flight
is either served whole by the core or not at all. If the host still holds
``reg_req`` after the reset, the request is served again, which leaves the same
result, because every access is a whole-word read or read-modify-write.

Enable and idle
~~~~~~~~~~~~~~~

Clearing ``CTRL.ENABLE`` stops the engine at once when no hop is running, and
otherwise at the end of the running hop. While ``ENABLE`` is clear,
``pcm_in_ready`` is low. Samples that were accepted for a hop that has not
started are kept, and the hop starts after its sixteenth sample once the engine
is enabled again. The engine is idle when it is stopped and no cache clear
runs. Writes to weights, descriptors and parameters, and reads of weights and
parameters, are served only while the engine is idle. Otherwise a write is
acknowledged and dropped, a read returns zero, and ``STATUS.REFUSED`` is set.

Modes
~~~~~

In ``shift`` mode, ``scan_mode`` and ``scan_en`` are 1 and both clock ports carry
the 100 MHz scan clock. The reset synchronizers are bypassed, so the inner reset
follows the reset port, and the macro chip enables are held low. Every flop
except the four reset-synchronizer flops is on one of 24 scan chains, balanced
to within one flop. Every register bank has a clock gate, a wrapper of the kit's
ICG cell whose test enable is ``scan_en``.

Registers
---------

The register map is given in :doc:`interface`. The register port passes one
access at a time to ``u_control`` in the core. ``u_control`` decodes the
address, holds CTRL and STATUS, and registers the read word of the access in
``read_data_q``, from which the register port returns it. The local registers
reach ``read_data_q`` through one read mux.

Clipping counter (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the CLIP register at address 0x0004 and sets ``INFO`` bits
23:16 (``REVISION``) to 1.

===============================  =================  ================================
Signal or cell                   Unit               Function
===============================  =================  ================================
``clip_even``, ``clip_odd``      ``u_overlap_add``  high when the lane's sample of a
                                                    pair written to the output
                                                    buffer clipped
``clip_count[15:0]``             ``u_control``      ``CLIP.COUNT``
``u_clip_gate``                  ``u_control``      clock gate of ``clip_count``,
                                                    enabled by either flag or by
                                                    the core reset
===============================  =================  ================================

At an edge at which the core reset is asserted ``clip_count`` is cleared, and
at any other edge it adds ``clip_even + clip_odd``, so it counts 0, 1 or 2 a
cycle. The clear is synchronous, so the gate is enabled by the core reset as
well as by the flags. A gate enabled by the flags alone would not clock the
clear during a reset in which no sample is written, and the count would keep
its old value after the reset, or stay unknown after power-up. The register
port's reset does not reach the counter.

The read mux returns ``{16'd0, clip_count}`` at address 0x0004. ``read_data_q``
and ``clip_count`` change at the same edge, so a read returns the count before
the edge at which the access is served. CLIP is never refused, and a write to it
changes nothing.

``u_clip_gate`` drives 16 flops. One ICGx1 would see about 7.6 fF of clock
pins before wire and give about 70 ps of clock slew at TT, above the 60 ps
limit (R15 in :doc:`design_review`). The clock tree builder treats the gated
net like every other gate's and buffers it where the load needs it, and the
sign-off run judges its slew at TT. The 16 flops are scan flops stitched into
the ``clk`` chains like the other registers.

The added decode and mux input lie on the register read path into
``u_control.read_data_q``, the worst setup path of release 1.0 (+3.6 ps at SS
in run 020), and cost it about 50 ps by the design review's estimate. The
flow's timing repair recovers it by sizing and Vt.

Pipeline
--------

The MAC path has five register stages from the issue of a tap to the
accumulator. The weight macro's own output register is one of them.

=====  ====================  =====================================================
Stage  Register              Work before the edge
=====  ====================  =====================================================
1      issue                 sequencer and tap gather choose row and activation
2      macro read            bank select and row address reach the macro
3      weight                6:1 bank mux of the 256-bit read word
4      product               32 multiplies of 8 x 8 bits
5      accumulator           32 adds of 32 bits, the one-cycle loop
6      shadow                copy of the finished group
=====  ====================  =====================================================

The drain then runs two requantizers for 16 cycles, channels ``2k`` and
``2k+1`` in cycle ``k``. Each requantizer has four stages: channel select with
its parameters, the two halves of the 32 x 16 multiply, and rounding with
saturation, ReLU and residual add. A buffer word is written after its last two
channels, and the overlap-add registers each output sample one cycle after it
leaves the requantizer.

The tap gather shifts the newest 32 taps of a ``RESIDUAL`` layer into a
256-bit register. The next layer's taps can shift into it while the group
still drains, so the drain copies it into a 256-bit residual hold at the
group's end and reads the residual bytes from there. The other values that the
drain reads after a group's last tap are safe: the group fields are latched
with that tap and change only with the next group's last tap, which never comes
while the drain is busy (an assertion of the drain), no layer writes the
parameters, and the shadow is loaded only when the drain is idle.

Latency of a full hop
~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the edge at which the hop's sixteenth sample is
accepted, with ``pcm_out_ready`` held high.

==========================================================  ========  ========
Step                                                        32 lanes  16 lanes
==========================================================  ========  ========
hop start and first issue                                   2         2
MAC cycles, with no wait in a full hop                      1,536     3,072
MAC pipeline from the last issue to the shadow register     5         5
requantizer of channels 0 and 1                             4         4
overlap-add and output register                             2         2
**first output sample of the hop**                          1,549     3,085
==========================================================  ========  ========

The bound is the hop's MAC cycles plus 400, which is 1,936 cycles with 32 lanes
and 3,472 with 16. ``hop_done`` follows the last output sample into the output
buffer, 6 cycles after the first, so the hop from ``hop_start`` to ``hop_done``
is 1,555 or 3,091 cycles. The testbench measures both figures in its workload
run. The sign-off limits lock the 16-lane bound of 3,472 cycles for both
(``bench_latency_cycles`` and ``bench_hop_cycles``), and the sign-off run of
run 017 measured 3,085 and 3,091 cycles (``runs/signoff.csv``).

Lanes
~~~~~

The first synthesis gave 62,335 cells with 32 lanes and 54,563 with 16, so the
block is built with ``LANES = 16``, which comes nearer the planned 50,000 cells.
Each weight row is then applied over two cycles, bytes 0 to 15 in the first and
16 to 31 in the second, and every MAC cycle count above doubles. A hop of 3,091
cycles still leaves the block idle for over 80% of each 1 ms hop.

Back-to-back hops
~~~~~~~~~~~~~~~~~

The window holds two hops of converted samples. E0 reads the older hop in both
of its groups, for the last time at its 48th MAC cycle with 32 lanes (cycle 96
with 16). ``pcm_in_ready`` takes
samples of the next hop only after that read, and holds the sixteenth sample off
until the engine can start its hop: the running hop has ended, the engine is
enabled, and the output buffer has sent every sample of the previous frame.

Main sizes
----------

=======================================  ====================================
Item                                     Size
=======================================  ====================================
MAC array                                16 lanes, 32 accumulators, 32 shadows
Weight pipeline register                 256 bits
Window                                   two hops of 16 samples, two bytes each
Overlap and output buffers               16 + 16 samples of 16 bits
Descriptor table                         16 entries of 82 bits, no reset
Write staging                            256 + 64 bits, no reset
Residual hold of the drain               256 bits with their own clock gate
Clipping counter (release 1.1)           16 bits with their own clock gate
=======================================  ====================================

Floorplan
---------

The core is sized from the synthesized cell area at 56% utilization with a
width to height ratio of 4:5. The six weight macros line the north edge and the
upper parts of the west and east edges, with their pins facing two 25 um
channels (A and B) and the array. C0 and C1 sit below W1 and W3, and C2 and S
sit in the centre south of the array, their pins towards the requantizers. The
weight mux and its register sit at the mouths of the channels and in front of W1
and W3, so that no weight bit travels more than about 110 um to its register.
The PCM window (west), the register port (centre) and the overlap-add (east) sit
in the south strip next to their pins.

For the frozen RTL the core is 193.104 x 241.920 um inside a die of 201.744 x
250.560 um, with a margin of 4.32 um on every side (runs 016 and 017). The
outline was fixed at RTL freeze and never grows. The sign-off limits lock it as
a die area of at most 50,549 um2, and the sign-off run of run 017 measured
50,549.0 um2.

=====  ==================================  ===========  ================
Macro  Place                               Orientation  Pins face
=====  ==================================  ===========  ================
W0     north-west corner                   MY           east, channel A
W4     north edge, east of channel A       R0           west, channel A
W5     north edge, back to back with W4    MY           east, channel B
W2     north-east corner                   R0           west, channel B
W1     west edge below W0                  MY           east, array
W3     east edge below W2                  R0           west, array
C0     west edge below W1                  MY           east
C1     east edge below W3                  R0           west
C2, S  core centre, south of the array     MY, R0       requantizers
=====  ==================================  ===========  ================

Every macro keeps a 2 um halo. Functional ports are on the south edge and scan
ports on the west edge below C0. Signals route on M1 to M7. The grid uses M1 and
M2 rails, M5 and M6 straps that reach the macros' M4 supply pins, M7, and an M8
and M9 mesh whose M9 straps are the block's supply pins. The static drop limit
is 3% on each rail, with 9 mW on each 256x256 macro and 3 mW on each 256x64
macro.

Timing budgets
~~~~~~~~~~~~~~

The weight path is the longest planned path. At the slow corner the macro's
clock-to-output is 218 ps in its typical-only view and 240 ps with the 10%
derate, and about 120 ps of wire and buffers, 80 ps of AND-OR mux and 40 ps of
setup bring it to about 480 ps against the 0.97 ns left after uncertainty. The
macros are clocked from the register tree. Their inputs need about 50 ps of hold
at every corner, which is fixed once at the root of each shared address,
write-data and enable net. A PCM path inside the block has about 0.57 ns after
the 0.4 ns port budget and the uncertainty.

Every port but the two clock ports has a buffer next to its pin, and repair
leaves the port nets alone, so no port meets logic directly. Each clock tree
starts with a buffer.

In ``shift`` mode one scan clock drives both clock ports. The ``reg_clk`` tree
is only a few levels deep, so its root carries a chain of clock buffers that
brings the register port's registers to the mean clock arrival of the ``clk``
registers that they exchange data with. Functional timing does not depend on
it: paths between the clocks are bounded without clock latency, and the
register port's budgets are taken at the tree's mean arrival. A stage of its
own then repairs shift-mode hold on the paths between the two trees, and the
ECO centres the chain again on the routed trees.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
as it is in ``shift`` mode, so with the kit's register libraries as installed
every register behind a clock gate is unclocked there and its shift paths go
untimed. The flow's timing sessions after placement therefore read run-time
copies of the register libraries whose clock-gate arcs carry no ``when``
condition, and time the same paths that sign-off does.

Release 1.1 layout
------------------

Release 1.1 is laid out from its own RTL by the same flow as release 1.0, in
the same core outline of 193.104 x 241.920 um, which the floorplan stage takes
as given rather than from the utilization. Its 272 more flops (the counter and
the residual hold) raise the utilization at the floorplan from 55.83% to
56.01% in run 027.

Release 1.1 was first built as an ECO on release 1.0's routed database, with
the RTL, model and bench changes as patches in ``eco/`` and the stages in
``flow/eco.mk``. Release 1.1 also mends the drain's residual input and the
register acknowledge under a core reset, which changes release 1.0's logic in
two units, so it is laid out anew and the ECO is no longer part of the build
or of CI. Its files stay in
the tree and run at commit f720f1f, and its runs are recorded in runs 022 to
026.
