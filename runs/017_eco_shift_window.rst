ECO on the shift hold window, and full sign-off (run 017)
==========================================================

Run 017 is ``make signoff SIGNOFF_FLAGS=--record`` (``FLOW_THREADS=8``)
again in run 016's build folder, after commit 2c1b58f changed the ECO and
the sessions after it. The stages up to fill were up to date and kept; the
ECO, Vt swap, final, GDS and views ran again, then the full sign-off run and
the own checks (with the clock report of commit 9889520). Two changes:

- the ECO centres the ``reg_clk`` root chain on the shift-mode hold slack of
  the paths into and out of the register port, read at each corner in a
  session of its own (``flow/shift_window.tcl``), instead of on mean clock
  arrivals;
- the ECO, Vt swap, final, view and window sessions read the SDC after the
  parasitics, so that the input and output budgets count from the same
  register near the mean clock arrival as sign-off's.

Flow
----

=====================  ========  =================================================
Stage                  Time (s)  Figures
=====================  ========  =================================================
ECO                       1,822  shift window on the fill stage's extraction:
                                 into the port +17.6 ps SS, +7.4 ps FF; out of
                                 it +51.8 ps SS, +16.5 ps FF; the chain keeps
                                 its 10 buffers. Input setup -42.8 ps (11
                                 endpoints), repaired to +6.3 ps; 5 hold
                                 buffers; 4 port registers moved as in run
                                 016; 20 cells and 65 nets changed; route
                                 clean
Vt swap                     408  7,020 cells to a higher Vt; setup +4.6 ps SS,
                                 hold +1.5 ps FF
final, GDS, views           330  setup +4.6 ps SS, hold +1.5 ps FF, SRAM input
                                 hold +4.8 ps FF; 3,227 hold buffers in all
=====================  ========  =================================================

Read with the same window script on the final database, with sign-off's
parasitics, the paths into the register port have +18.2 ps SS and +8.5 ps FF
and those out of it +49.1 ps SS and +14.0 ps FF.

Full sign-off run
-----------------

Its verdict::

    SIGNOFF FAIL blustery_tcn (not signed off): 26 passed; failed: slack;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

``slack`` fails only on the two pending rows of run 016, under which nothing
fails any more (``setup/func/SS`` and ``hold/shift/*``): every setup, hold,
output, pulse-width and period item of both modes at the three corners
passes. Those rows are removed. With the pending file so updated,
``signoff run signoff/blustery_tcn.toml --only lock,slack,clocks,goals --out
build/signoff_check`` on the same layout passed ``slack`` (36 of 36 items)
and ``clocks`` (13 of 13); ``goals`` stayed open, with no bench in that run. What stays open is ``goals``: the latency
and hop bounds locked for 32 lanes (3,085 and 3,091 cycles against 1,936;
the specification's bound for the chosen 16 lanes is 3,472).

Passed: lock, placement, design, size, structure, grid, bench, macros,
coverage (99.7% lines, 98.6% branches), crossings, electrical, parasitics,
corners, equiv, exceptions, constrained, clocks, sdc, lvs, rtl, gatesim,
routing (0 violations, opens or shorts on 56,167 nets), drc (258 rules, no
marker), mutants (27 of 30, 18 of 20 control), power and ir.

=========================  ====================  ====================
Item                       Run 016               Run 017
=========================  ====================  ====================
func setup, SS             -1.2 ps               +4.6 ps
func hold, FF              +1.5 ps               +1.5 ps
shift hold, SS / TT / FF   -11.0 / -15.0 /       +15.1 / +8.9 / +1.5
                           -17.2 ps              ps (scan paths)
clock slew, TT             49.2 ps               49.2 ps (60)
clock port skew, SS        35.4 ps               35.4 ps (50)
clk mean latency, SS       425.0 ps              425.0 ps
reg_clk mean latency, SS   421.2 ps              485.0 ps
power, TT                  104.5 mW              104.5 mW, 94.4 mW in
                                                 the SRAMs, 1.34 mW
                                                 leakage
IR drop VDD / VSS          0.998 / 1.095%        0.998 / 1.095%
=========================  ====================  ====================

The worst functional setup path is now
``u_sequencer.stage3_activation[1]`` to a MAC product register (+4.6 ps);
``pcm_in_valid`` to the hop gate's enable, which failed in run 016, has
+184.3 ps at TT and is no longer the worst at SS. The worst hold path at
every corner of both modes is a scan shift path into
``u_tap_gather`` (+1.5 ps FF).

Own checks
----------

``make own-checks`` passed: scan shift through all 24 chains, four-state
reset, Vt and leakage, and the clock report.

============================  ======  ======  ======  ============
Database                      RVT     LVT     SLVT    TT leakage
============================  ======  ======  ======  ============
ECO stage (before the swap)   78.4%   6.9%    14.7%   86.291 uW
final                         89.7%   3.0%    7.3%    47.674 uW
============================  ======  ======  ======  ============

The clock report of the final database at SS (late arrival, extracted
parasitics read back as SPEF): ``clk`` registers 407.9 to 521.3 ps (mean
456.2, spread 113.4), SRAM clocks 341.3 to 407.7 ps, ``reg_clk`` registers
504.1 to 520.4 ps (mean 516.6); utilization 58.78%.

The routed layout picture is ``runs/routed.png`` (written by the final
stage).
