SRAM clock feed after the tree
==============================

The clock tree and post-tree repair stages ran on the placed block of the
split requantizer (placement of 17:23, the design of run 002), with both
corners loaded for repair and the clock wires estimated on M5. The SRAM clock
pins were taken off the nets before ``clock_tree_synthesis`` and connected
again afterwards, three ways in turn. The run went on to global routing and
was then stopped, because a newer placement had landed.

Cause
-----

Hung on the nearest leaf net of their own clock, as first written and tried
on the placement of run 001, the weight banks came up to 250 ps after the
registers. Their clock pins sit at the top of the pin edge, at the far end of
channels A and B, so the nearest leaf driver was 45 to 190 um away::

    u_weight_store.u_bank0.u_macro/clk on clknet_leaf_10_clk, 128.7 um from its driver
    u_weight_store.u_bank2.u_macro/clk on clknet_leaf_19_clk, 189.6 um from its driver
    687.15 network latency u_weight_store.u_bank5.u_macro/clk

On this placement, a buffer beside each clock pin fed from a branch within
80 um still left banks 0 and 4 at 547 ps, 100 ps after the registers' mean.

A buffer of their own, fed from a branch up to 250 um away, brought every
arrival within 50 ps of the target, but over one long wire: the slew at the
SRAM clock pins was 240 to 622 ps at the slow corner, and the wire alone took
207 ps on bank 4.

Fix
---

``flow/cts.tcl`` now feeds each SRAM clock pin through a chain of BUFx8 (RVT)
from the branch whose arrival, plus the chain, comes nearest the registers'
mean latency less 30 ps. A chain has a buffer every 60 um at most, the last at
the clock pin, and the choice is measured and corrected in three passes. The
SRAMs are clocked a little early, which gives their inputs hold margin and the
weight read path setup margin.

========================================  ===============  ===============
Figure (slow corner unless noted)         one long wire    buffer chain
========================================  ===============  ===============
SRAM clock arrival (ps)                   362 to 455       398 to 416
registers' mean latency (ps)              440              447
SRAM clock-pin slew (ps)                  240 to 622       44 to 46
root hold buffers on shared SRAM nets     2,347            0
hold buffers at SRAM inputs               3,177            59
hold buffers in all                       3,368            2,871
fast-corner hold at SRAM inputs (ps)      +5.9             +8.7
setup WNS after repair (ps)               -10.9            -20.9
========================================  ===============  ===============

With the chains, no shared address, write-data or enable net needed a root
buffer, and repair put 59 buffers in front of SRAM pins, against some 9,500
that one buffer chain per pin would have cost. Of the 2,871 hold buffers,
2,359 sit on scan shift paths (QN to SI), which the stage frees for hold
repair. Neighbours on a chain hang on gated branches up to 85 ps apart, so
ordering the chains along the tree's leaves would save most of them.

Global routing of this database had no overflow (16.1% of the resources), and
its parasitics took setup from -20.9 to -76.8 ps before repair.

Open
----

The stage's report of clock skew counts the clock gates, which the tree
builder puts on a separate, earlier tree (about 200 ps): their enable paths
lose that much. The scan chain order is the placement stages' choice.
