Placement with the shortened accumulate and layer-advance paths
===============================================================

The RTL of commit ad04117 went through ``make place``. Its MAC array takes
the half select out of the accumulate loop, and its sequencer and tap gather
prepare their end flags a cycle ahead (run 004 had failed on both).

Figures
-------

Flat synthesis gave 50,256 cells and the ten macros, and the floorplan gave::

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

The worst register path in func is now the MAC product stage, from the
sequencer's half flag (fanout 72 after one buffer) through the 8 x 8 multiply
into a product register::

    Startpoint: u_sequencer.stage3_half$_SDFF_PP0_
    Endpoint: u_mac_array.g_product[6].product[15]$_DFF_P_
         4    5.7   83.2  115.1  115.1 v u_sequencer.stage3_half$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        72   69.9   80.0   58.9  174.5 v place6991/Y (BUFx10_ASAP7_75t_L)
         7   10.3  165.2   81.8  368.2 ^ _50346_/Y (AOI21x1_ASAP7_75t_R)
    ...
                                         19.0   slack (MET)

Not checked here
----------------

Hold before the clock tree is not meaningful, and the fast corner was not
timed at this stage.
