Route of the frozen RTL with the stack gap
==========================================

The placement of run 010 (frozen RTL of commit d422975, floorplan with the
1.08 um stack gap) went through ``make final FLOW_THREADS=8`` at commit
8f4ece4: the clock tree, repair after the tree, global routing with repair,
detailed routing, antenna check and fill.

Clock tree and repair
---------------------

==========================  =========  =========
Figure (placement RC)       slow (ps)  fast (ps)
==========================  =========  =========
setup WNS after the tree    -92.4      +244.7
hold WNS after the tree     -86.0      -45.5
setup WNS after repair      +9.0       +290.2
hold WNS after repair       +10.1      +8.0
SRAM input hold             +86.9      +9.6
==========================  =========  =========

Repair after the tree inserted 24 setup buffers and 2,492 hold buffers and
resized 141 cells. Unlike run 008, 63 hold buffers now sit in front of SRAM
inputs (1,892 pins, 1,220 buffers of any kind on their nets). Mean clock
arrival after the tree is 458.7 ps for ``clk`` and 175.5 ps for ``reg_clk``.

Global routing
--------------

No overflow, 16.54% of the resources used (M3 27.79% at most), 607,319 um of
wire, 48 s of routing. Its parasitics took setup to -38.0 ps over 105
endpoints, and the stage's repair (108 buffers, 214 resized cells, 206 hold
buffers) brought it back::

    figure 5_1_global_route slow setup_wns_ps 10.1
    figure 5_1_global_route slow hold_wns_ps 12.1
    figure 5_1_global_route fast hold_wns_ps 10.0
    figure 5_1_global_route fast sram_hold_ps 10.0

The block then held 54,766 standard cells.

Detailed routing, antennas and fill
-----------------------------------

Detailed routing took 4,581 s (76 min) at eight threads with a peak of
25.4 GB. The first pass left 18,418 violations, the next three 2,830, 2,014
and 52, and the router ended with none::

    figure 5_2_detail_route router_violations 0
    figure 5_3_antenna antenna_violations 0
    figure 6_1_fill decap_cells 68207
    figure 6_1_fill filler_cells 33405

The stack gap of run 010 removed the two M4 spacing violations of run 009.
``drt::check_drc`` reports 593 markers on the routed block both before and
after fill (the same report, byte for byte), so the fill cells add none. The
sign-off routing check, which leaves out the checker's markers on its tile
edges, passed on this layout (run 012).

ECO input
---------

With the extracted wires, the fill stage's layout missed setup by 38.6 ps at
7 endpoints and hold by 17.4 ps (slow) and 3.6 ps (fast) at 3, with one slew
violation. The ECO stage's repair changed 21 cells on 51 nets. Its
incremental detailed route stopped twice on a pin without an access point,
``u_mac_array.g_product[5].product[14]$_DFF_P_/D``, on a net that the ECO had
not touched (DRT-1231). The stage now destroys the wires of such a net and
routes again (commit cf70a97). With that, the route of the second run went
on from 2,256 violations after its first pass to 990 that 64 passes did not
remove: 981 metal spacing violations on M1 (400) and M2 (584) between the
roots of gated clock nets (``clknet_0_*`` and clock-gate outputs) and the
VDD and VSS rails, 5 cut spacing violations and 4 shorts
(``build/flow/reports/6_2_eco_drc.rpt``). The same wires had passed the first
route and pass sign-off's routing check. The ECO stage now abandons a route
that is not clean and hands on the fill stage's database unchanged, so that
``make final`` reaches GDS with the misses above.

Cause of the ECO's violations
-----------------------------

The clock tree put a non-default rule with double spacing (36 nm on M1 to
M3) on 328 of the 1,450 clock nets. The first route wrote the stubs at their
pins with the default rule, and a later ``detailed_route`` on the saved
database judges them by the net's rule again. The pin vias that the cells fix
then sit 27 nm from the M2 rail, closer than 36 nm, and the router cannot
move them. A probe on a copy of the fill stage's database, with no ECO edit
at all, cleared the rule on half of these nets: after one pass 493 spacing
violations remained, every one on a net that kept its rule, none on a
cleared net. All 295 nets in the ECO's rail markers carry the rule.

The next ECO run clears the non-default rule of the clock nets before its
route, so that the kept wires are judged by the technology rules, as
sign-off judges them. ``flow/antenna.tcl`` routes the saved database again
whenever it repairs, and needs the same step. This has not run yet.
