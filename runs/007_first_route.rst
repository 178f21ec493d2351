First clock tree and route of the committed RTL
===============================================

The placed block of run 004 (commit 83d3380) went through the clock tree,
post-tree repair, global routing and detailed routing with eight threads. Both
corners were loaded for repair, clock wires were estimated on M5, and the SRAM
clock pins were fed by the buffer chains of run 005.

Clock tree
----------

The tree builder found 158 clock roots, the core clock and its clock gates,
and used BUFx12 and BUFx8 (RVT) only. It puts the 152 clock gates on a tree of
their own, about 200 ps ahead of the registers, and balances the gated
branches behind them with delay buffers. At the slow corner with placement
parasitics::

    pass 3: u_weight_store.u_bank0.u_macro fed from clknet_0_clk over 5 buffers, clock arrival 398.7 ps, target 402.4 ps
    pass 3: u_weight_store.u_bank3.u_macro fed from delaynet_29_clk over 5 buffers, clock arrival 374.5 ps, target 402.4 ps
    figure 4_1_cts clk mean_latency_ps 449.6
    figure 4_1_cts reg_clk mean_latency_ps 176.6

=====================================  ==============  ==============
Clock (slow corner, after repair)      ``clk``         ``reg_clk``
=====================================  ==============  ==============
registers                              7,562           88
insertion delay, late (ps)             436 to 532      175 to 190
median insertion delay (ps)            472             189
skew between registers (ps)            96              15
mean arrival, early and late (ps)      450             177
SRAM clock arrival (ps)                374 to 414
SRAM clock-pin slew (ps)               44 to 46
=====================================  ==============  ==============

Because the clock gates sit early, their enable paths lose about 250 ps: the
worst setup endpoint after the tree was ``u_sequencer.u_next_gate.u_icg/ENA``
at -131.8 ps, which repair recovered.

Repair after the tree
---------------------

The SDC was read again with the tree built, and repair ran against both
corners with a 10 ps margin. No shared SRAM address, write-data or enable net
needed a root buffer, and no hold buffer stands in front of an SRAM input::

    root hold pass 1: 0 shared nets short of the 10 ps margin, 0 more without the setup slack for it
    [INFO RSZ-0032] Inserted 3044 hold buffers.
    figure 4_2_cts_repair sram_hold_buffers 0
    figure 4_2_cts_repair fast sram_hold_ps 8.3

Of the 3,044 hold buffers, 2,528 sit on scan shift paths (QN to SI), 297 in
front of data pins and 216 in logic.

Global routing
--------------

Global routing found no overflow, with at most 27% of any layer used::

    M3              1044773        286337           27.41%             0 /  0 /  0
    Total          5283965        872318           16.51%             0 /  0 /  0

Its parasitics took setup from -42.1 to -82.0 ps (347 endpoints). Each setup
move at this stage costs an incremental route, and a first, uncapped repair
had made no visible progress in twelve minutes, so it was stopped and the
moves were capped. The capped repair reached -37.2 ps.

Results
-------

=======================  ========  =========  ==========  ==========  ========
Stage                    WNS (ps)  TNS (ps)   hold (ps)   fail (ep)   cells um2
=======================  ========  =========  ==========  ==========  ========
placement (run 004)      -16.3     -169.5
after the tree           -131.8    -19,853.7  -119.9
after repair             -42.1     -1,072.2   +7.5        60          7,749
global route             -37.2     -1,011.0   +9.4        65          7,782
=======================  ========  =========  ==========  ==========  ========

Setup is the slow corner, hold the worse of the two corners. The failing
endpoints are the MAC product registers (``u_mac_array.g_product[*].product``),
behind the fanout of ``product_half`` that run 004 points at.

Detailed routing
----------------

Detailed routing ran with eight threads and peaked at 22 GB. Its first pass
took 17.5 minutes and left 16,857 violations, most of them end-of-line
keep-outs and spacing on M2 and M3, which later passes usually clear::

    [INFO DRT-0199]   Number of violations = 16857.
    eolKeepOut           0      0   5682      0    559      0    347      0     33      0      0      0      0
    Recheck             19      0   2484      0   1595      0    374      0     73      0     22      0      2

The second pass had not finished when the run was stopped for a newer
placement, so whether the router converges on this block is not yet known.
The antenna check, fill, ECO, final database, GDS and hand-off views did not
run on the real design.

Open
----

The setup misses of 37 ps at global route sit in the MAC product registers
and in the clock gates' enables, whose gates are clocked 200 to 250 ps ahead
of the registers. Hold repair spends 2,528 of its 3,044 buffers on the scan
chains. Neither was checked against sign-off, since no final database exists.
