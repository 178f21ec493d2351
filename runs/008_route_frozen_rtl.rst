Clock tree and route of the frozen RTL
======================================

The placed block of run 006 (the frozen RTL of commit d422975) went through
``make final`` with eight threads: the clock tree with the SRAM clock chains of
run 005, repair after the tree at both corners, global routing with repair,
and detailed routing.

Clock tree and repair
---------------------

With placement parasitics after the tree::

    figure 4_1_cts clk mean_latency_ps 458.2
    figure 4_1_cts reg_clk mean_latency_ps 175.8
    figure 4_1_cts slow setup_wns_ps -90.1
    figure 4_1_cts slow hold_wns_ps -115.5
    figure 4_2_cts_repair slow setup_wns_ps 8.2
    figure 4_2_cts_repair slow hold_wns_ps 10.9
    figure 4_2_cts_repair fast hold_wns_ps 4.6
    figure 4_2_cts_repair sram_hold_buffers 0
    figure 4_2_cts_repair fast sram_hold_ps 9.1

``make clock-report`` on the globally routed database, with parasitics
estimated from placement, gave the insertion delays at the slow corner below
(late arrivals, with the 5% derate).

=======  =====  ======  ========  =========  ========  ===========
Clock    Sinks  Kind    Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
=======  =====  ======  ========  =========  ========  ===========
clk       7582  flops      466.8      519.1     579.1        112.3
            10  macros     410.9      445.4     489.2         78.3
reg_clk     88  flops      173.6      188.5     192.4         18.8
=======  =====  ======  ========  =========  ========  ===========

The clock report fails its last item, because the database is not routed
yet. The SRAMs are clocked about 74 ps ahead of the registers' mean, which
gives their inputs hold margin.

Repair inserted 80 buffers for setup and 2,006 hold buffers, and no shared
SRAM address, write-data or enable net needed a root hold buffer (review
finding R8). The block then held 54,074 standard cells.

Global routing
--------------

Global routing found no overflow, with 16.5% of the routing resources used::

    Total          5379495        887135           16.49%             0 /  0 /  0

Its parasitics took the slow-corner setup slack from +8.2 to -88.9 ps over
170 endpoints, and the stage's repair, with an incremental route of each
change, brought it back::

    figure 5_1_global_route slow setup_wns_ps 2.4
    figure 5_1_global_route slow hold_wns_ps 12.9
    figure 5_1_global_route fast hold_wns_ps 9.6
    figure 5_1_global_route fast sram_hold_ps 11.8

=================  ========  ==========  ==========  ===================
Stage              WNS (ps)  hold (ps)   overflow    cells
=================  ========  ==========  ==========  ===================
placement (006)    +19.0
after the tree     -90.1     -115.5
after repair       +8.2      +4.6                    54,074
global route       +2.4      +9.6        0           54,375
=================  ========  ==========  ==========  ===================

Setup is at the slow corner and hold at the worse corner.

Vt shares and leakage
---------------------

``make vt-leakage`` on the repaired and the globally routed databases gave
the shares below, with the TT leakage of the standard cells (taps, fill and
macros left out).

=====================  ======  ======  ======  ============
Database               RVT     LVT     SLVT    TT leakage
=====================  ======  ======  ======  ============
4_2_cts_repair         79.9%   7.6%    12.4%   74.0 uW
5_1_global_route       79.0%   7.5%    13.5%   80.1 uW
=====================  ======  ======  ======  ============

SLVT cells are 13.5% of the cells and 87% of the leakage.

Checks of the netlist after the tree
------------------------------------

``signoff run --only equiv`` on the repaired database (with its nets renamed
as the final stage now does) proved the netlist equal to the synthesized one:
53 outputs, 7,671 registers' next states, their clocks and resets, and 1,902
macro inputs, with scan held off. Before the rename, Yosys could not read the
netlist, because each SRAM clock buffer shared its name with its output net;
``flow/final.tcl`` now renames such nets.

On the placed netlist, ``signoff run --only gatesim,size,structure,crossings``
passed gate-level simulation of all ten runs from three random starts and
from all ones, and the scan shift check shifted all 24 chains.

Detailed routing
----------------

Detailed routing converged to two M4 spacing violations at the stacked weight
macros, and the stage stopped without saving its database (run 009). Antenna
repair, fill, the ECO stage, the final database, GDS, the views and the full
sign-off run have not run on this design.
