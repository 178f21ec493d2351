Full sign-off run of the routed block before the ECO
=====================================================

While the ECO stage of run 011 was routing, the fill stage's database went
through the Vt swap and final stages of commit cf70a97 in a build folder of
its own, as if the ECO had changed nothing, and through a full run::

    signoff run signoff/blustery_tcn.toml -D flow=build/flow_noeco --out build/signoff_noeco

The run took 2,035 s with the ECO route beside it. Its verdict::

    SIGNOFF FAIL blustery_tcn (not signed off): 24 passed; failed: rtl, slack,
    electrical, record; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults

Passed
------

lock, placement, size, structure, design, grid, bench, macros, crossings,
coverage (99.7% lines, 98.6% branches), parasitics, corners, equiv, lvs,
constrained, clocks, exceptions, sdc, routing (0 rule violations, opens or
shorts on 55,924 signal nets), drc (258 rules, no marker), gatesim (10 runs on
each netlist from four starts), mutants (27 of 30, 18 of 20 control), power
and ir.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Power, workload, TT        104.6 mW, of which 94.4 mW in the ten SRAMs
                           (the limits' macro power) and 1.33 mW leakage
Static IR drop             VDD 0.997% (6.98 mV), VSS 1.095% (7.66 mV),
                           both at C1
Standard cells placed      54,766, utilization 58.8%
Clock port skew, SS        clk 40.4 ps (at most 50), reg_clk 9.8 ps
=========================  ==============================================

Failed
------

``slack``, func mode. Setup misses by 12.5 ps at one endpoint
(``u_regport.captured_address[3]`` to ``u_control.read_data_q[18]``), and hold
by up to 20.2 ps at SS, 2.9 ps at TT and 3.6 ps at FF on 3, 2 and 12
endpoints, mostly scan inputs into SI pins. These are the misses that the
ECO stage repairs on this layout.

``slack``, shift mode. Hold misses by up to 232.8 ps (SS), 170.2 ps (TT) and
134.1 ps (FF) on 53 to 63 endpoints, and output hold by up to 126.3 ps on 34
of the 77 outputs (``reg_rdata``). Every one starts at a register of the
``reg_clk`` tree. In shift mode one scan clock drives both clock ports, and
the ``reg_clk`` tree reaches its registers at about 158 ps while the ``clk``
tree takes 467 ps (SS), so register-port data launched by ``reg_clk``
reaches ``clk`` registers and the tester edge, which follows the mean
arrival of the ``clk`` registers, too early. The cure is to balance the
``reg_clk`` tree to the ``clk`` tree at its root, which leaves functional
mode unchanged, since the two clocks are asynchronous there and the port
budgets follow the tree.

``electrical``. One pin is 0.8 ps over the slew limit of 320 ps at SS
(``_70356_/C``), the slew violation that the ECO stage repairs.
``port_buffers``: 13 ports (``pcm_in_valid``, ``pcm_out_ready``, ``reg_ack``,
``reg_rst_n``, ``rst_n`` and 8 more) meet logic with no buffer between.

``rtl``. One of 7,688 registers, ``u_sequencer.tap_last_q``, has a next
state that the proof finds different from the RTL's. The final netlist is
proved equal to the synthesized one (``equiv``), and the bench passes on
both, so the difference lies between the RTL and synthesis. The register
``current_last_tap`` is loaded with ``next_taps - 1`` and has no reset. The
low five bits of ``next_taps`` are always 0 (a SAT proof on the sequencer
with every register free), so bits 3:0 always load 1, and synthesis merges
them and ties them to 1. The netlist has no partner for the RTL's bits 3:0,
the proof leaves them free, and ``tap_last_q`` compares with them. Setting
those RTL bits to 1 makes the same comparison pass, so the netlist is right
on every reachable state. The RTL change is to hold only bits 8:4 in a
register and append ``5'b11111``, which keeps the behaviour and removes the
five registers, and needs a new synthesis and layout.

``record``: ``runs/signoff.csv`` had no row yet.

``goals``: the latency and hop goals stand open in ``signoff/pending``.

Own checks
----------

``make own-checks`` on the same build folder (``FLOW_BUILD=build/flow_noeco``)
passed: the scan shift simulation through all 24 chains of the final
netlist, the four-state simulation of the RTL and the synthesized netlist
(no control output unknown after reset), the Vt and leakage report, and the
clock report.

The Vt shares and TT standard-cell leakage of the first routed database (the
fill stage's, which the ECO would have repaired) and of the final one, after
the Vt swap of 6,734 cells (3,166 LVT to RVT, 2,884 SLVT to RVT, 684 SLVT to
LVT) that left the slack as it was:

============================  ======  ======  ======  ============
Database                      RVT     LVT     SLVT    TT leakage
============================  ======  ======  ======  ============
fill stage (before the swap)  79.9%   7.7%    12.4%   74.881 uW
final                         90.9%   3.1%    5.9%    40.260 uW
============================  ======  ======  ======  ============

Clock arrivals of the final database at the slow corner, with extracted
parasitics (``make clock-report``):

=======  =====  ======  ========  =========  ========  ===========
Clock    Sinks  Kind    Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
=======  =====  ======  ========  =========  ========  ===========
clk       7582  flops      240.0      309.6     356.7        116.7
            10  macros     217.7      222.9     232.1         14.5
reg_clk     88  flops      159.5      165.7     167.0          7.5
=======  =====  ======  ========  =========  ========  ===========

Gated registers sit deeper: the register-port capture registers of the
shift-mode hold misses are clocked at 467 ps in sign-off's path report.

Hand-off views
--------------

``flow/views.tcl`` wrote the Liberty of the slow, typical and fast corners
(one session each) and the LEF of this layout into ``build/views_noeco``.
``make views`` itself has not run, because ``make final`` first repeats the
ECO stage.

Recorded run
------------

The same layout went through a second full run with the failing items in
``signoff/pending`` and ``--record``, which wrote ``runs/signoff.csv``::

    signoff run signoff/blustery_tcn.toml -D flow=build/flow_noeco --record --out build/signoff_final

    SIGNOFF OPEN blustery_tcn (not signed off): 24 passed; open: rtl, slack,
    electrical, goals; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Its figures equal the first run's (setup -12.536 ps, hold -232.769 ps, power
104.602 mW, wire length 516,291 um).
