Placement with the shortened accumulate and layer-advance paths
===============================================================

The RTL of commit ad04117 went through ``make place``. Its MAC array takes
the half select out of the accumulate loop, and its sequencer and tap gather
prepare their end flags a cycle ahead (run 004 had failed on both).

Figures
-------

Flat synthesis and the floorplan gave::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 201.744 250.560 ) um
    [INFO IFP-0101] Core BBox: (  4.320  4.320 ) ( 197.424 246.240 ) um
    [INFO IFP-0104] Effective utilization:                0.559
    scan flops: 7580 on clk, 86 on reg_clk
    chains: 24, flops 319 to 320, lockup latches 1

========  ==========  ==========  =================
Mode      WNS (ps)    TNS (ps)    failing endpoints
========  ==========  ==========  =================
func      +19.0       0           0
shift     +1,570.3    0           0
========  ==========  ==========  =================

Both are at the slow corner with placement parasitics, 5% derates, the 30 ps
setup uncertainty, the scan flops and the clock gates, with ideal clocks. The
before-and-after of the worst func slack is below.

=======  =========  ===============================================
Run      WNS (ps)   worst path
=======  =========  ===============================================
004      -16.3      ``product_half`` fanout into the accumulators
006      +19.0      none failing
=======  =========  ===============================================

The floorplan check passed every item (utilization 55.88% at the floorplan,
core 193.104 x 241.920 um, width to height 0.798, macro orientations and
halos, pin sides, 24 chains of 319 to 320 flops). ``runs/placed.png`` shows the
placed block with its registers coloured by unit.

Not checked here
----------------

Hold before the clock tree is not meaningful, and the fast corner was not
timed at this stage.
