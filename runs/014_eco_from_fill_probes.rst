ECO probes from run 013's fill stage (runs 014 and 015)
========================================================

Two runs repeated only the ECO and the stages after it, each in a build
folder of its own that started from a copy of run 013's fill stage
(``6_1_fill.odb``), to try the ECO changes of commits 8fcac96 and 3e8d335
before a full layout: the ECO centres the ``reg_clk`` root chain again on
the routed parasitics (from the mean clock arrival of the ``clk`` registers
that launch into and capture from the register port), and moves clock leaf
buffers that sit more than 60 um from their registers to their centre.

Both build folders were lost when the machine was replaced during run 015.
The figures of run 014 below were read from its sign-off output before that;
they can no longer be reread. Run 015 left no result.

Run 014
-------

Commit 3e8d335, ECO from run 013's ``6_1_fill.odb`` with run 013's sign-off
parasitics (``SIGNOFF_PARASITICS``), then the Vt swap, final, GDS and a full
``signoff run ... --record`` into a folder of its own. The ECO took 5 root
buffers out of the chain (8 left) and moved 5 leaf buffers. The verdict was
SIGNOFF FAIL with 24 groups passed: ``slack`` and ``electrical`` failed, and
``clocks`` stood open under its pending rows.

=====================================  ====================  ====================
Item                                   Run 013               Run 014
=====================================  ====================  ====================
shift hold, SS                         -62.6 ps, 86          met
shift hold, TT / FF                    -44.7 / -32.3 ps      -2.1 ps (9) / -6.9
                                                             ps (49), from
                                                             ``write_data_in``
                                                             to
                                                             ``captured_write_data``
clock slew, TT                         125.7 ps, 37 pins     61.7 ps, 1 pin
func setup, SS                         +0.07 ps              -13.2 ps, 11 MAC
                                                             product endpoints
func hold, FF                          -1.3 ps               -6.1 ps, an SRAM
                                                             input
slew (electrical)                      met                   7 pins, worst 348.6
                                                             ps
clock port skew, SS                    56.9 ps               56.8 ps
=====================================  ====================  ====================

What it showed:

- Centring the ``reg_clk`` chain on the routed tree cures the SS shift hold
  misses, but the window between the two directions is narrow, and the TT and
  FF corners then miss by a few ps on the paths out of the register port. The
  paths into the register port need hold delay of their own, which the flow
  could not give them while its shift-mode timing did not see them (run 013).
- Moving the far leaf buffers cures the clock slew at the registers; the one
  pin left was a dummy load (``clkload6``) of the tree builder that stayed
  60 um behind its leaf buffer. The leaf move now takes dummy loads along
  (commit 8a80e46).
- The setup, hold and slew regressions come from restarting the ECO at the
  fill stage with the parasitics of run 013's final database: nets that run
  013's ECO had repaired looked repaired, so their repairs were not made
  again. An ECO restarted from the fill stage needs that stage's own
  parasitics, which the flow takes when no fresher sign-off parasitics lie
  in ``SIGNOFF_PARASITICS``. No run 014 figure is adopted in the README.

Run 015
-------

Commit 3e8d335, ECO from the same fill stage with run 014's final
parasitics. It was in its ECO route (49 changed cells, 104 nets) when the
machine was shut down; no figure exists.

The layout of run 016 (commit 8a80e46) makes the flow's shift-mode timing see
the paths into the register port, and moves far leaf buffers at the clock
tree stage already.
