Placement with the SRAM stack gap
=================================

The floorplan of run 009's fix (W1, W3, C0 and C1 moved down by 1.08 um under
W0 and W2) was placed again on the frozen RTL with ``make place
check-floorplan``::

    PASS sram W0                  u_weight_store.u_bank0.u_macro MY at (4.32, 162.24)
    PASS sram W1                  u_weight_store.u_bank1.u_macro MY at (4.32, 77.184)
    PASS sram W3                  u_weight_store.u_bank3.u_macro R0 at (164.174, 77.184)
    floorplan check: all passed

========  ==========  ==========  =================
Mode      WNS (ps)    TNS (ps)    failing endpoints
========  ==========  ==========  =================
func      +8.9        0           0
shift     +1,586.5    0           0
========  ==========  ==========  =================

The func slack is 10 ps below run 006's, within the spread that placement
shows from run to run. The utilization (55.88%), the outline and the chains
(24 of 319 to 320 flops) are unchanged. The clock tree and routing of this
placement have not run yet.
