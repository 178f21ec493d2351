Integration notes
=================

Blustery-TCN is delivered as one flat hard block with ten SRAM macros inside.
This page tells you how to place it in the headset SoC and what it needs from
its neighbours. The ports and registers are in :doc:`interface`, and the
arithmetic and schedule in :doc:`plan`.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views/``.

==================  ========================================================
View                Use
==================  ========================================================
GDS                 the block's layout, with the ASAP7 cells and the macros
                    as instances
LEF                 abstract for the SoC floorplan and router
Liberty             one timing view for each corner, written one corner per
                    session so that the fast view keeps its own delays
Netlist             the final Verilog netlist, with scan
SPEF                parasitics of the routed block for each corner
SDC                 ``flow/blustery_tcn_func.sdc`` and
                    ``flow/blustery_tcn_shift.sdc``
==================  ========================================================

Placement in the SoC
--------------------

Every functional port is on the south edge, so place the block with that edge
facing the audio subsystem. The PCM and hop ports have a budget of 0.4 ns on
each side of the boundary, which holds only if the audio subsystem's flops are
adjacent. The register port has 2.5 ns and can be routed from the far
configuration fabric. Scan ports are on the west edge.

The supply pins are the M9 straps of the block's mesh. Connect them to the
SoC's bumps or top-level grid directly above the block. Signals use M1 to M7
only, so the SoC may route over the block on M8 and M9 between the straps.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz core clock and ``reg_clk`` the 200 MHz register clock.
They are asynchronous to each other, and ``reg_clk`` must be at least three
times slower than ``clk``. The block synchronizes both resets itself, so you can
drive ``rst_n`` and ``reg_rst_n`` from any source. Hold each one low for at least
four cycles of its own clock.

In scan shift, drive both clock ports from the scan clock (100 MHz at most) and
tie ``scan_mode`` and ``scan_en`` high. The two trees are balanced for this: the
``reg_clk`` tree starts with a delay chain that brings its registers to about
the arrival of the ``clk`` registers. The shift constraints assume that the two
ports see the same scan clock edge, so drive them from one scan clock net with
matched branches to the two ports. In functional use, tie ``scan_mode``,
``scan_en`` and ``scan_in`` low.

Power
-----

The block idles for most of each hop, so leakage sets its average power. The
IR-drop limit of 3% per rail is the block's own share. A drop in the SoC's grid
above the block adds to it, so the SoC must keep its own share within what is
left of the chip budget.
