Full layout and sign-off with timed clock gates (run 016)
=========================================================

The machine was replaced before this run, so the build folder started empty:
``make place-detail`` and then ``make signoff SIGNOFF_FLAGS=--record``
(``FLOW_THREADS=8``) rebuilt everything from synthesis to the views, the
full sign-off run and the own checks. The stages up to fill ran the flow of
commit 8a80e46, the ECO and later stages that of 14e03c3 (the two differ
only in the ECO). What changed against run 013:

- the flow's corner sessions read the register libraries from run-time
  copies whose clock-gate arcs carry no ``when`` condition, so that the shift
  mode times the registers behind clock gates as sign-off does;
- the clock tree stage moves leaf buffers more than 60 um from their
  registers to the registers' centre, with the tree builder's dummy loads;
- the ECO times on the fill stage's own extraction only, and hangs ``clk``
  port registers more than 40 ps from the clock's mean arrival on a leaf of
  their branch nearer the mean.

Flow
----

=====================  ========  =================================================
Stage                  Time (s)  Figures
=====================  ========  =================================================
synthesis                   155  50,028 cells and 10 macros
floorplan, scan              51  core 193.104 x 241.920 um, utilization 55.83%
global placement            438
scan chains, repair          64  24 chains of 319 to 320 flops; 173 port buffers
clock tree                   82  5 leaf buffers moved 62 to 88 um to their
                                 registers; 10 ``reg_clk`` root buffers
repair after the tree       224  setup +6.9 ps SS, hold +7.3 ps FF; 62 hold
                                 buffers at SRAM inputs
shift hold                   65  87 endpoints into the register port at
                                 -56.3 ps SS before (run 013's flow saw 4),
                                 +13.4 ps SS and +9.2 ps FF after, 404 buffers
global route                699  no overflow, 16.66% usage; after repair setup
                                 -13.6 ps SS on 7 endpoints, hold +10.0 ps FF
detailed route            5,677  0 violations
antenna, fill               273  0 antenna violations; 68,371 decap and 33,052
                                 filler cells
ECO                       1,531  input setup -42.8 ps (11 endpoints), hold -0.4
                                 ps; 2 ``reg_clk`` root buffers out, 4 port
                                 registers moved; 28 cells and 74 nets
                                 changed; route clean
Vt swap                     406  7,030 cells to a higher Vt; setup +5.4 ps SS,
                                 hold +1.5 ps FF
final, GDS, views           315  setup +5.4 ps SS, hold +1.5 ps FF, SRAM input
                                 hold +4.8 ps FF; 3,227 hold buffers in all
=====================  ========  =================================================

Full sign-off run
-----------------

The run took 1,686 s. Its verdict::

    SIGNOFF FAIL blustery_tcn (not signed off): 25 passed; failed: slack,
    clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``clocks`` fails only on two pending rows under which nothing fails any more
(clock slew at TT and port skew at SS), and ``slack`` on one such row
(functional hold). Passed: lock, placement, design, size, structure, grid,
bench, macros, coverage (99.7% lines, 98.6% branches), crossings, electrical
(no slew, capacitance or port buffer miss), parasitics, corners, equiv,
exceptions, constrained, sdc, lvs, rtl, gatesim, routing (0 violations,
opens or shorts on 56,165 nets), drc (258 rules, no marker), mutants (27 of
30, 18 of 20 control), power and ir.

=========================  ====================  ==================================
Item                       Run 013               Run 016
=========================  ====================  ==================================
func setup, SS             +0.07 ps              -1.2 ps, ``pcm_in_valid`` to the
                                                 hop gate's enable (1 endpoint)
func hold, FF              -1.3 ps               +1.5 ps
shift hold, SS / TT / FF   -62.6 / -44.7 / -32.3  -11.0 / -15.0 / -17.2 ps (33 / 45
                           ps, 86 to 88 into      / 49 endpoints), all out of the
                           the register port      register port
clock slew, TT             125.7 ps, 37 pins     49.2 ps (60)
clock port skew, SS        56.9 ps               35.4 ps (50)
power, TT                  104.6 mW              104.5 mW, 94.4 mW in the SRAMs
IR drop VDD / VSS          0.998 / 1.095%        0.998 / 1.095%
=========================  ====================  ==================================

Functional setup. The input budget counts from the register nearest the
clock's mean arrival, which the SDC picks as it is read. Sign-off reads its
parasitics first and takes ``u_tap_gather.newer_count[2]`` at 452.2 ps; the
flow's ECO, Vt swap and final stages read the SDC before the parasitics, took
``u_sequencer.next_layer_q[13]`` at 439.0 ps, and saw +11.9 ps on this path.
Read after the parasitics, the flow sees -6.4 ps there (commit 2c1b58f).

Shift hold. The shift hold stage repaired the paths into the register port,
and they pass at every corner. The ECO then centred the ``reg_clk`` chain on
the mean clock arrivals, took two root buffers out (67 ps at SS), and moved
the register port's registers too early for the paths out of it
(``write_data_in`` to ``captured_write_data``, ``address_in`` to
``captured_address``). Read in shift mode on the final database with
sign-off's parasitics, the window is +85.6 ps into the port and -11.0 ps out
of it at SS, +43.3 and -17.2 ps at FF: the flow's shift timing now equals
sign-off's on these paths. On the fill stage's own extraction the window was
+12.9 / +51.8 ps at SS and +6.5 / +16.5 ps at FF with the chain kept, so the
chain should not have changed (commit 2c1b58f centres it on this window).

Port skew. The ECO hung ``u_sequencer.stage3_activation[3]`` (+54.9 ps) and
``u_drain.shifts[13]`` (+48.5 ps) on the trunks of their gated branches, and
two ``u_tap_gather.residual_bytes`` registers (-41.7 ps) on another leaf;
sign-off's worst port register is now 35.4 ps from the mean at SS.

Clock slew. Moving the far leaf buffers at the clock tree stage took the
worst register clock pin at TT from 125.7 to 49.2 ps.

Own checks
----------

``make own-checks`` passed: scan shift through all 24 chains, four-state
reset, Vt and leakage, and the clock report.

============================  ======  ======  ======  ============
Database                      RVT     LVT     SLVT    TT leakage
============================  ======  ======  ======  ============
ECO stage (before the swap)   78.4%   6.9%    14.7%   86.291 uW
final                         89.7%   3.0%    7.3%    47.594 uW
============================  ======  ======  ======  ============

The clock report of this run gave a ``clk`` mean of 308.1 ps, 117 ps below
sign-off's 425.0 ps: it timed every clock wire at zero, since the extraction
was not read back as SPEF. Commit 9889520 reads it back; on this run's final
database the report then gives ``clk`` registers at 407.9 to 521.3 ps (mean
456.2, late arrival), SRAMs at 341.3 to 407.7 ps and ``reg_clk`` registers at
436.7 to 453.0 ps, as the final stage reports.

The routed layout picture is ``runs/routed.png`` (written by the final
stage).
