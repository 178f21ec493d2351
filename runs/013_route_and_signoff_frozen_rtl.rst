Full layout and sign-off of the new RTL freeze
==============================================

Commit 026b8c8 (RTL of 96bfe29) went from synthesis to GDS in
``build/flow`` with ``make final FLOW_THREADS=8``, and then through
``make signoff SIGNOFF_FLAGS=--record`` (the views, the full sign-off run and
the own checks). It is the first layout of the RTL change that run 012 called
for, and of four flow changes made for run 012's misses:

- every port but the two clock ports gets a BUFx4, and the port nets are kept
  out of repair (173 buffers; no port meets logic directly);
- the clock tree stage puts a chain of clock buffers at the ``reg_clk`` root,
  sized to the mean arrival of the ``clk`` registers that exchange data with
  the register port, and a new stage, ``4_3_shift_hold``, repairs shift-mode
  hold on the shift constraints;
- hold repair after the tree runs a second time when the first call stops
  short;
- the ECO and antenna stages clear the clock tree's non-default rules before
  they route.

Flow
----

=====================  ========  =================================================
Stage                  Time (s)  Figures
=====================  ========  =================================================
synthesis                   157  50,028 cells and 10 macros
floorplan                    56  core 193.104 x 241.920 um, die 201.744 x 250.560
                                 um, utilization 55.83%
global placement            377
scan chains, repair          40  24 chains of 319 to 320 flops; 173 port buffers
clock tree                  105  10 root buffers on ``reg_clk``: mean arrival
                                 490.0 ps against a target of 493.0 ps from 85
                                 ``clk`` registers (placement estimates, SS)
repair after the tree       262  setup +8.0 ps SS, hold +7.3 ps FF, no miss;
                                 63 hold buffers at SRAM inputs, +7.3 ps FF there
shift hold                   55  shift hold -7.6 ps FF on 4 endpoints before,
                                 +11.6 ps after
global route                623  no overflow, 16.66% usage; after repair setup
                                 -11.3 ps on 9 MAC product endpoints, hold +10.0
                                 ps; 2,898 hold buffers in all
detailed route            5,146  0 violations, 25.8 GB peak
antenna                      19  0 violations
fill                        260  68,459 decap and 33,023 filler cells
ECO                       1,441  input setup -35.1 ps (7 endpoints), hold -3.9 ps,
                                 8 slew violations; 27 cells and 69 nets changed;
                                 rules cleared on 328 clock nets; route clean
Vt swap                     394  7,218 cells to a higher Vt; setup +0.7 ps, hold
                                 +4.8 ps on the stage's own extraction
final, GDS                  197  setup +0.7 ps SS, hold -1.3 ps FF at one SRAM
                                 input
=====================  ========  =================================================

The ECO's route came out clean (0 violations; 1,441 s for the whole stage),
so clearing the non-default rules cured run 011's 990 clock-to-rail
violations.

Full sign-off run
-----------------

``make signoff`` ran the full run in 1,388 s. Its verdict::

    SIGNOFF FAIL blustery_tcn (not signed off): 23 passed; failed: rtl,
    slack, clocks, electrical; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``rtl`` and ``electrical`` fail only on pending rows under which nothing
fails any more (``rtl:registers``, ``electrical:port_buffers`` and
``electrical:slew/*/SS``), and ``slack`` on two such rows
(``setup/func/SS``, ``output_hold/shift/*``): those rows are removed.

Passed: lock, placement, size (50,018 synthesized cells), structure, design,
grid, bench, crossings, macros, coverage (99.7% lines, 98.6% branches),
parasitics, corners, equiv, lvs, exceptions, constrained, sdc, routing (0
violations, opens or shorts on 55,846 nets), gatesim, drc (258 rules),
mutants (27 of 30, 18 of 20 control), power (104.6 mW TT, 94.4 mW in the
SRAMs, 1.34 mW leakage) and ir (VDD 0.998%, VSS 1.095%). The netlist now
matches the RTL at every register: the RTL change removed run 012's only
``rtl`` miss.

=========================  ==================  =================================
Item                       Run 012             Run 013
=========================  ==================  =================================
func setup, SS             -12.5 ps            +0.07 ps
func hold                  -20.2 ps SS         -1.3 ps FF at one SRAM input
                                               (``u_mem_c0`` ``wd_in[60]``)
shift hold, SS             -232.8 ps, 63       -62.6 ps, 86 endpoints
output hold, shift         -126.3 ps           +136.8 ps
slew, SS                   0.8 ps over         met
port buffers               13 ports without    met
rtl                        1 register          met
clock slew, TT             met                 125.7 ps on 37 registers (60)
clock port skew, SS        40.4 ps             56.9 ps at one register (50)
=========================  ==================  =================================

Shift hold. The misses are all into the register port: 32 from
``read_data_hold`` (``clk``) to ``read_data_out`` (``reg_clk``, -62.6 ps),
49 from the ``reg_wdata``, ``reg_addr`` and ``reg_write`` inputs (-32.3 ps)
and 5 from ``reg_rst_n`` (-4.6 ps). Sign-off clocks ``read_data_hold`` at
375 ps and ``read_data_out`` at 515 ps at SS: the ``reg_clk`` registers come
about 60 ps late. The root chain was sized on placement estimates, and the
routed ``clk`` tree comes out faster while the chain does not. The paths out
of the register port have their least margin at ``captured_write_data``
(+65.9 ps), so the window between the two directions is narrow: moving
``reg_clk`` 64 ps earlier would leave about +1.6 ps on both sides.

The flow's own shift-mode timing did not see these paths: in a shift
session on the final database, ``read_data_out[1]/D`` has no data arrival
and no path, where sign-off reports the path above. The cause is not
established. One difference that was read is that sign-off times the clock
gates from a copy of the kit's sequential Liberty without the conditions on
the clock gate's arcs, while the flow reads the kit's Liberty as installed.
The shift hold stage therefore repaired only what it saw (4 endpoints). This
is a weakness of the flow: its shift-mode figures are not sign-off's.

Clock slew. The tree builder left the leaf buffers of four ``clk_regs``
leaves 70 to 89 um from their registers, in the overlap-add, and the long
leaf wires give 57 to 126 ps at the registers at TT.

Port skew. ``u_sequencer.stage3_activation[3]``, a register at a scan port,
is clocked 56.9 ps after the mean at SS (467.2 against 410.3 ps); it is 36.7
ps at TT and 33.9 ps at FF.

The record check is not applicable in a ``--record`` run, which wrote
``runs/signoff.csv`` (setup +0.073 ps, hold -62.6 ps, power 104.6 mW, wire
length 515,522 um, 50,018 synthesized cells).

Own checks
----------

``make own-checks`` (run by ``make signoff``) passed: scan shift through all
24 chains, four-state reset, Vt and leakage, and the clock report.

============================  ======  ======  ======  ============
Database                      RVT     LVT     SLVT    TT leakage
============================  ======  ======  ======  ============
ECO stage (before the swap)   77.7%   6.9%    15.4%   89.633 uW
final                         89.5%   2.9%    7.6%    49.077 uW
============================  ======  ======  ======  ============

The clock report of the final database at SS (extracted parasitics) gives
``clk`` registers at 255.9 to 374.7 ps (mean 308.1), the SRAMs at 187.3 to
276.4 ps and ``reg_clk`` registers at 489.9 to 498.2 ps. Its ``clk`` mean is
102 ps below the mean that sign-off's clock check gives (410.3 ps): the
report reads the kit's Liberty as installed, like the rest of the flow. The
difference is listed as a weakness; its cause is not established.

Hand-off views
--------------

``make views`` ran as part of ``make signoff`` and wrote the GDS, LEF,
Liberty of the slow, typical and fast corners (one session each), the final
netlist, SPEF and SDC into ``build/views``.
