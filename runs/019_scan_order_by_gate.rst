Scan chains ordered by clock gate, and three ECO faults (run 019)
================================================================

Run 019 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from an empty
build folder in a clean clone of commit ec31a0a, which orders each tree's
scan flops clock gate by clock gate and sets the 86 ``reg_clk`` flops inside
the last chain between two ``clk`` flops, with a lockup latch at each
passage. Run 018 at the previous chain order gives the comparison at global
route (runs/018): hops between clock gates fell from 4,674 to 154, hold
buffers on the chains from 2,258 to 156 and in all from 3,089 to 932, setup
at global route rose from -13.6 to -4.2 ps, and the wire grew by 0.6%.
Detailed routing ended clean (0 violations, 5,503 s).

The run then met three faults of the ECO stage, each fixed at its cause and
taken up again from the fill stage, whose inputs did not change.

1. ``repair_timing`` stopped with ``[ERROR RSZ-0074] Failed to build tree
   from global routes for pin 'place6439/Y' and net 'net6439' ... found route
   to 1 pins, expected 40``. The incremental global route of a routed
   database has no route for a net that a buffer removal merges or a buffer
   insertion splits. The ECO's setup repair now skips both moves (commits
   5d338f5 and bb45916). It then met timing with 32 resized cells and one
   clone (+5.6 ps SS on the fill stage's extraction).
2. The router stopped on ``[ERROR DRT-0222] Pin
   clkbuf_1_0__f_u_overlap_add.out_clock/Y is not visited by any guide``,
   and the ECO was abandoned. Nineteen port registers were more than 40 ps
   after the clock mean, the 16 ``out_data`` registers among them, and their
   move to the trunk of their clock gate left both of its leaf buffers
   without a load. Such buffers are now removed (commit 29f697e). The ECO
   then routed clean.
3. The early sign-off run below found ``hold/shift/TT`` at -0.24 ps, from
   ``u_regport.read_data_hold[30]`` to ``u_regport.read_data_out[30]``, a
   shift path into the register port. The ECO had read the shift window as
   +7.9 ps at TT (it reads SS and FF only). On a copy of the fill stage with
   the nets renamed apart from instances and extracted afresh, the window
   reads -0.2 ps TT and +0.3 ps FF into the port, as on the final database:
   the fill stage's SPEF names the inner nodes of the ``reg_clk`` root
   chain's nets as pins of the instances of the same name, so that chain was
   timed without wires (3,003 STA-1652 warnings, also in run 017). The ECO
   now reads the window on such a copy at all three corners (commit
   a22550f); taking one root buffer out gives +6.8 ps at the worst corner.

Early sign-off
--------------

With fault 3 still in place, the final database of run 019 (stages up to
fill at ec31a0a, ECO and later at 29f697e) was judged by ``signoff run
signoff/blustery_tcn.toml --only timing,crossings,structure,placement,clocks
--out build/signoff_early -j 4``: placement, structure, crossings (with no
entry for ``scan_out`` any more), parasitics, electrical, corners,
exceptions, constrained, clocks and sdc passed; slack failed only on
``hold/shift/TT`` as above. The full sign-off run was not made on this
database.

=================================  ==================  ==================
Final database                     Run 017             Run 019
=================================  ==================  ==================
Hold buffers on the chains         2,411               174
Hold buffers in all                3,227               946
Cell area (sign-off)               7,760.5 um2         7,598.3 um2
Setup, func SS (sign-off)          +4.6 ps             +2.3 ps
Hold, func FF (flow)               +1.5 ps             +1.2 ps
Hold, shift TT (sign-off)          +8.9 ps             -0.24 ps
=================================  ==================  ==================

Run 020 takes the same layout with all three fixes through a full sign-off
run.
