First synthesis and the choice of LANES
=======================================

The full RTL was synthesized with the flow's settings (Yosys through
OpenROAD-flow-scripts, slow corner, RVT, LVT and SLVT cells, ``-noabc``, no adder
map), once with each value of ``LANES``. Both runs kept the hierarchy
(``SYNTH_HIERARCHICAL = 1``) so that cells can be counted per unit. The flat
synthesis that the flow uses gives a few per cent fewer cells.

Cells per unit
--------------

============================  ==========  ==========
Unit                          LANES = 32  LANES = 16
============================  ==========  ==========
MAC array                     28,230      20,230
Drain with two requantizers   10,692      10,736
Sequencer and descriptors     7,050       7,202
PCM window                    5,973       5,878
Weight store                  3,315       3,295
Buffer ports                  2,155       2,146
Tap gather                    2,149       2,143
Overlap-add                   1,969       1,959
Control registers             384         388
Register port                 368         352
Reset synchronizers, top      38          38
SRAM wrappers                 12          12
**Total**                     **62,335**  **54,563**
============================  ==========  ==========

The 32-lane run used the RTL of commit 6c10dba, and the 16-lane run the RTL of
commit f12f09e, whose requantizer uses a Booth carry-save multiply. Every unit
but the MAC array differs by under 2% between the two runs.

Decision
--------

With 16 lanes the block comes to 54,563 cells, 4,563 from the planned 50,000.
With 32 lanes it comes to 62,335, 12,335 away. ``LANES`` is therefore set to 16
in ``rtl/blustery_tcn.v``. The MAC array shrinks less than half, because its 32
accumulators and 32 shadow registers stay.

A full hop then takes 3,072 MAC cycles. The workload run measures 3,085 cycles
from the sixteenth sample to the first output and 3,091 from ``hop_start`` to
``hop_done``. The specification's bound for 16 lanes is 3,072 + 400 = 3,472
cycles, which both meet. The locked goals of 1,936 cycles are for 32 lanes,
so the goals check fails against them and both goals stand in
``signoff/pending``.

What was not done
-----------------

Neither run was placed, so the figures are synthesized cells before scan,
buffering and the clock tree, which add about 15% in the later runs.
