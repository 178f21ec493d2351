Flat against hierarchical synthesis
===================================

The sign-off notes report an 8x8 multiply-accumulate array 300 ps faster
when synthesized hierarchically. On the first RTL a hierarchical netlist,
placed by the same stages, read -178.1 ps against -339.5 ps flat, with the
MAC products at -22.8 ps against -174.9 ps. That was tried again on one
snapshot of the RTL of commit f12f09e (LANES = 16 and the split requantizer),
both through ``make place`` with only the synthesis switched
(``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0``).

Results
-------

=============  ========  ==========  ==========  ============  ==========
Synthesis      cells     area (um2)  func WNS    func TNS      shift WNS
=============  ========  ==========  ==========  ============  ==========
flat           47,705    6,955       +3.9 ps     0             +1,569 ps
hierarchical   52,597    7,409       +0.6 ps     0             --
=============  ========  ==========  ==========  ============  ==========

Cells and area are those of the placed block, taps aside. With the RTL's
pipelining in place, the hierarchy buys no slack and costs 10% of the cells,
so synthesis stays flat. The hierarchical run is kept for the cells per unit
(``make synth-units``).

Global routing
--------------

Global routing of the flat database, with the platform's 0.25 adjustment on
M2 to M7, shows no overflow and at most 27% use of any layer::

    M3             1044773        283643           27.15%             0 /  0 /  0
    Total          5284000        815243           15.43%             0 /  0 /  0
    worst slack max -44.3
    tns max -605.3

So the channel mouths get no soft blockages. Setup read from global-route
parasitics (ideal clocks) was -44.3 ps, 48 ps below the placement estimate.

The flow checks, the floorplan check (56.01% at the floorplan, core
192.240 x 239.760 um, 24 chains of 318 to 319 flops) all passed on this
database.
