First placement of the full RTL
===============================

The first full-size RTL (commit 8d51ebd with the working-tree changes of that
hour) went through flat synthesis, the floorplan, scan insertion, global and
detailed placement. Timing was read at the slow corner with placement
parasitics, 5% derates, 30 ps setup uncertainty, scan flops and clock gates in.

Synthesis and floorplan
-----------------------

Flat synthesis gave 56,675 cells and 7,048 um2 of standard cells, plus 19,567
um2 of SRAMs. The floorplan script sized the core from 56% utilization::

    cells 7048.4 um2, macros 19567.0 um2, core 47534.0 um2 at 56%
    core 196.128 x 244.080 um, width to height 0.804, utilization 56.23%

All ten SRAMs were found by query and placed by the plan, with channels A and
B 31.56 um wide. Scan insertion kept the four reset synchronizer flops and
swapped 7,812 flops. Stitching gave 24 chains of 325 to 326 flops with one
lockup latch (86 flops sit on ``reg_clk``).

Timing
------

================  ==========  ===========  =================
Mode              WNS (ps)    TNS (ps)     failing endpoints
================  ==========  ===========  =================
func              -339.5      -82,090.5    853
shift             +1,637.4    0            0
================  ==========  ===========  =================

The failing registers, worst first::

    u_drain.u_requant_odd.high_product_2[*]      18   -339.5
    u_drain.u_requant_odd.low_product_2[*]       17   -338.8
    u_drain.u_requant_even.result_4[*]           16   -301.7
    u_drain.u_requant_odd.result_4[*]            16   -246.8
    u_window.older_quotient[*]                    7   -183.8
    u_mac_array.g_product[*].product[*]         174   -174.9
    u_mac_array.g_accumulate[*].g_part[*].total[*]  222   -160.5
    u_overlap_add.pair[*].samples[*]            256   -143.6
    u_tap_gather.walk_address[*]                  8    -73.3

The worst path is the requantizer's scale multiply, about 1,100 ps of logic
in some 30 cells from ``scale_1`` to ``high_product_2``. No placement setting
closes that, so it went back to the RTL.

Findings in the flow
--------------------

``repair_design`` used ``HB1xp67`` hold buffers as slew buffers, because the
stages did not repeat the synthesis dont-use list. The stages now set it on
every database they open.

A ``repair_timing -setup`` trial on the globally placed database, with a move
list that left out Vt swaps, took the worst slack from -335.8 to -284.3 ps in
440 iterations, so sizing alone does not close the multipliers.

The flow checks and the floorplan check passed on this database. The
floorplan check failed as it should on a copy with W4 turned to MY and one
scan input cut (four misses, exit 1).
