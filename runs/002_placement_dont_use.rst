Placement with the stage dont-use list
======================================

The RTL team's change to the requantizer (working tree of 17:12) was
synthesized again, and every stage now repeats the synthesis dont-use list,
so that repair no longer picks ``HB1xp67`` and other slow cells.

Synthesis and floorplan
-----------------------

Flat synthesis gave 47,785 cells and 6,238 um2 of standard cells. The core
came out at the plan's size::

    cells 6237.7 um2, macros 19567.0 um2, core 46079.7 um2 at 56%
    core 191.808 x 239.760 um, width to height 0.800, utilization 56.11%

After scan, taps and repair, the placed block holds 48,781 cells of 7,013 um2
and 4,554 taps, 57.8% of the core with the SRAMs.

Timing
------

========  ==========  ===========  =================
Mode      WNS (ps)    TNS (ps)     failing endpoints
========  ==========  ===========  =================
func      -102.1      -20,558.6    449
shift     +1,638.3    0            0
========  ==========  ===========  =================

The requantizer paths are gone. What fails now::

    u_mac_array.g_accumulate[*].g_part[*].total[*]   362   -102.0
    u_tap_gather.older_base[*]                          8    -80.9
    u_tap_gather.newer_count[*]                         3    -72.7
    u_tap_gather.newer_base[*]                          8    -71.0
    u_sequencer.remaining[*]                           15    -59.9
    u_sequencer.walk_row[*]                            11    -57.9

Early sign-off
--------------

``signoff run signoff/blustery_tcn.toml --early build/flow/3_3_place_gp.odb``
passed lock, placement (taps), exceptions, constrained and sdc in both modes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=34702 exceptions=8 excepted_endpoints=170 max_delays_ns=1
