Both levels on the slow host: release 1.0 signed off, release 1.1 ECO with new cells placed off the M2 wires (run 026)
=====================================================================================================================

Run 026 continued run 025's build folder (``/work/r12``, release 1.0 through
the fill stage at commit 5bb05a4, whose stages are unchanged since) on the
same host (15 cores, 47 GB, Intel Xeon at 2.0 GHz): ``make final views
FLOW_THREADS=8`` at 00:18 UTC, then ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` at 01:26 UTC at commit db1ed32, which found every
release 1.0 stage up to date and ran release 1.0's sign-off, own checks and
hand-off beside the release 1.1 ECO stages. Stamps follow the content of
each stage's inputs, so the stages that run 025 had built were not run
again.

Release 1.0
-----------

=====================  ==========  ==============
Stage                  Time (s)    Peak memory
                                   (GB)
=====================  ==========  ==============
timing ECO (6_2_eco)        2,762            26.0
Vt swap                       575             2.1
final                         234             2.9
GDS                            14             0.7
views (three corners)         211             1.4
=====================  ==========  ==============

The timing ECO's route went 638, 58, 26, 4, 4 and 0 violations (the last
two passes are the router's "guides tiles" and "stubborn tiles" passes).
With run 025's stages through fill (3 h 38 min), release 1.0's flow took
4 h 41 min on this host from an empty build folder, against 1 h 40 min in
run 024, which confirms run 025's estimate of 4 h 45 min.

``signoff run signoff/blustery_tcn.toml --record`` gave ``SIGNOFF PASS
blustery_tcn: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` in 53 min (01:26 to 02:19 UTC, beside the ECO stages), and
``--record`` left ``runs/signoff.csv`` unchanged: the 16 recorded figures
equal run 020's, as in runs 023 and 024. The own checks passed (scan shift
through all 24 chains, four-state reset, Vt shares and leakage, clock
report), and ``make handoff`` gathered ``build/handoff`` and passed its
checksum check (12 files) at 02:52 UTC.

Release 1.1 ECO
---------------

Commit 766c648 moves each new cell off the M2 wires of release 1.0 nets
that keep their routes (``place_off_m2`` in ``flow/eco_wires.tcl``), and its
route frees, after a round, the nets that each violation names with those in
a window, the window giving way to the named nets alone past a budget of
1,300 rerouted nets.

Stand-in trials on the detail-routed release 1.0 database (``5_2``), stage
7_1 only, FLOW_THREADS 4 (``/var/cache/blustery_tcn/dev/proxy2`` to
``proxy5``), release 1.0 nets with an M2 wire over a new cell or its
padding:

==========================================  ============  ===========
Placement                                   Nets over     FF hold on
                                            new cells     GR estimate
==========================================  ============  ===========
legalized at the anchors (run 025)                   525       +10.1 ps
moved within 3 rows and 3 um                         282        +9.9 ps
moved within 5 rows and 6 um                         226        +7.2 ps
same, nets over 20 pins counted ten times            205        +7.8 ps
==========================================  ============  ===========

The last is the setting of ``flow/eco.mk`` (``ECO_SPOT_ROWS`` 5,
``ECO_SPOT_UM`` 6). A trial route of it on the stand-in was killed by the
kernel's out-of-memory killer in its first pass (26 GB beside release 1.0's
sign-off); its count at 80% of that pass was 1,839, against 2,465 for run
025's placement at the same point.

On release 1.0's final database (``build/eco/flow``):

- ``7_1_clip_cells`` (299 s, 2.8 GB): 402 cells added, 36 of them hold
  buffers on the new scan hops, 0 release 1.0 cells moved; 311 new cells
  moved off M2 wires, their weighted M2 crossings from 25,282 to 3,572; 205
  release 1.0 nets with an M2 wire over a new cell or its padding; 524 nets
  to route; chains of 320 and 321 flops. On the global-route estimate,
  setup WNS -37.2 ps and TNS -1,993.0 ps at SS against release 1.0's
  -37.2 ps and -1,810.9 ps on the same estimate, hold +7.9 ps at FF.
- ``7_2_clip_vt`` (158 s, 1.9 GB): 20 Vt swaps on release 1.0 cells, none
  taken back for hold; setup WNS -36.1 ps, TNS -1,489.7 ps, 169 endpoints
  below 0 on this estimate (release 1.0: 186), hold +7.9 ps at FF; no
  endpoint left short of its release 1.0 slack or 5 ps.
- ``7_3_clip_route`` (8 threads): 205 release 1.0 nets freed before the
  route (run 025: 525), with the 524 nets of the change. Round 1, attempt 1:
  pin access 6.3 min, 2,407 violations after the first pass (22.1 min), 115
  after the second (19.5 min), then ``DRT-1231`` in the third pass on
  ``u_overlap_add.overlap[3][10]``/SI (as in runs 023 to 025) and
  ``u_overlap_add.overlap[7][19]``/SE, whose nets ``_00811_`` and
  ``net7401`` (a scan enable of 60 pins) were freed for attempt 2; the
  first attempt cost 50 min. Attempt 2: 2,521, 179, 120 and 66 violations
  in the optimization passes, then 64, 64 and 64 in the router's "guides
  tiles" and "stubborn tiles" passes (38 min). Round 1 thus ended at 64
  violations (run 025's trial: 81; run 024: 145).
- Round 2: the 0.5 um window held 575 nets, which would have passed the
  budget of 1,300 rerouted nets, so only the 45 nets that the violations
  name were freed. It went 471, 119, 98, 66, 66 and 64 (29.5 min), and its
  report of the 64 violations is the same as round 1's, line for line.
- Round 3: the 1.5 um window held more still, so the same 45 nets were
  freed. It went 465, and then again to 64, the same report once more, and
  the stage ended the rounds, as it does when a third round gains nothing.
  It kept the routed database as ``7_3_clip_route_checked.odb`` and
  stopped with "the ECO route left 64 violations". The stage took 10,024 s
  (2 h 47 min) at a peak of 24.9 GB; the rounds took about 98, 35 and 34
  min, the first with its restart.
  221 release 1.0 nets were freed in all (205 before the route, 2 after
  ``DRT-1231``, 14 named by the violations), besides the 524 nets of the
  change.

``make signoff`` then ended at 04:21 UTC, 2 h 55 min after it started,
with exit status 2 and the line "[signoff] the release 1.1 ECO stages
failed, so blustery_tcn-clip is not signed off": release 1.0's sign-off,
own checks and hand-off had passed, and the failed ECO route was not run a
second time through ``signoff-clip`` (the change of 7f5b46d, exercised here
for the first time).

The 64 violations
-----------------

``runs/026/markers.txt`` (from ``runs/026/markers.tcl``) gives each
violation of round 1 (``runs/026/round1_drc.rpt``) with the nearest new cell
and whether each net it names joins a new cell. Of the 64:

- 31 lie within 0.5 um of a new cell.
- 8 lie between two pins of one new cell (``clip_287_``, ``clip_305_``,
  ``clip_264_``), both nets new: end-of-line keep-outs and a short between
  the M2 landings of two access points of the same cell. Freeing and
  routing both nets again in rounds 2 and 3 gave them back in the same
  places, so the router's choice of access points for that cell at that
  spot is the cause, not a release 1.0 wire. A small ORFS design (gcd) gave
  the same kind of violation, between the pins A1 and A2 of one AO221x1,
  after its nets were freed and routed again three times (development
  trial, not committed).
- 13 lie between a new net and the VDD or VSS stripes on M3 and M4 and
  their V3 cuts, beside ``clip_366_``, ``clip_333_``, ``clip_348_`` and the
  counter flop ``clip_count[4]``.
- 9 are the router's "Recheck" marks, 8 of them on the scan enable nets
  ``net7400``, ``net7403`` and ``net7347`` (60 to 70 pins), which the route
  had freed or which the change touches.
- 8 are cut spacing on V3 to V5, five of them on the new net ``net6766``
  9 to 11 um from any new cell.
- The rest lie between two release 1.0 nets that the route freed, up to
  8.5 um from a new cell.

Why more rounds of the same kind do not help: after its first three or
four optimization passes the router (``detailed_route`` of OpenROAD 26Q2)
switches to "guides tiles" and "stubborn tiles" passes once few violations
are left; in this stage those took 0 to 25 s and cleared two violations at
most, and the router then ended each call before ``-droute_end_iter`` (8).
Trials on the small ORFS design gcd (development folders, not committed)
showed the same, and that the single-step interface (``detailed_route
-single_step_dr`` with ``drt::detailed_route_step_drt``) gives "guides
tiles" passes for the repair modes too, while its rip-up-all mode routed
232 of gcd's unchanged nets again, so it is no way round for an ECO.

Trial: moving the new cells at the violations
---------------------------------------------

Since rerouting the named nets changed nothing, and eight violations lay
between two pins of one new cell, a trial moved the new cells instead
(``runs/026/nudge_trial.tcl``, log excerpt ``runs/026/nudge_trial.txt``).
On the stage's routed database (``7_3_clip_route_checked.odb``, 64
violations) it took the 21 new cells within 0.5 um of a violation, moved
each with ``place_off_m2`` and ``must_move`` to its best other free spot
within two rows and 3 um (20 moved: 9 by one site, the others up to 2.8 um;
the other spots cross more release 1.0 M2 wire, 904 weighted crossings
against 255, whose nets were not freed), destroyed the wires of their nets
and of the 45 named nets (110 nets), routed them globally again and called
``detailed_route`` once, at 14 threads. The router went 660, 70 and 64 in
its optimization passes, then 2 and 2 in "guides tiles" and 0 in "stubborn
tiles": **no violation left**, in 22.6 min of routing (27.8 min in all,
26.6 GB). The clean database stays in the run's scratch folder
(``/var/cache/blustery_tcn/dev/nudge/nudge.odb``) and was not taken further:
it is the product of a trial script, not of ``make``, so it was neither
repaired on its extraction nor signed off.

Changes after the run
---------------------

Commits 11f7bf0 and the one after it change the route stage, which has not
run since:

- the nets of the two pins that the router found without an access point
  (``u_overlap_add.overlap[3][10]``/SI in runs 023 to 026, and
  ``overlap[7][19]``/SE) are freed before the route, which would have saved
  run 026's 50 min restart;
- after each round, the stage does what the trial did: it moves the new
  cells within 0.5 um of a violation (``ECO_NUDGE_REACH``, ``ECO_NUDGE_ROWS``
  2, ``ECO_NUDGE_UM`` 3), frees their nets and the named nets, and routes
  them on new global routes. The window of release 1.0 nets around each
  violation is gone: it was past the goal of rerouted nets in runs 025 and
  026. Unlike the trial, the stage starts the global route's incremental
  session after a detailed route in the same session, which has not run.

The ECO stages again, at 8f9ee5b
--------------------------------

With 8f9ee5b checked out in the build folder, ``make eco-final
FLOW_THREADS=14`` ran at 05:00 UTC, with nothing else large running, so as
to judge the changed route stage in the flow. ``7_1_clip_cells`` and
``7_2_clip_vt`` ran again, since ``flow/eco_wires.tcl`` had changed, and
gave the same figures as above.

- ``7_3_clip_route`` (1,810 s, 26.4 GB): 205 release 1.0 nets freed for the
  M2 wires over the new cells and 2 for the pins without an access point,
  then one round of 2,457, 115 and 56 violations in the optimization
  passes and 2, 2 and 0 in "guides tiles" and "stubborn tiles": **no
  violation**, without a restart and without the moves of the new cells,
  which therefore have still not run in the flow. 207 release 1.0 nets were
  freed in all. This route ran at 14 threads, and the router's result
  depends on the thread count, so a ``make signoff`` at 8 threads routes
  differently; whether it ends clean in its first round is not known.
- ``7_4_clip_vt`` (187 s): 7 Vt swaps; on the flow's extraction setup +5.4
  ps at SS, hold +22.9 ps SS, +11.3 ps TT and **-0.2 ps at FF** on two
  endpoints, the write data of SRAM C0 from
  ``u_buffer_ports.g_memory[0].data_q[23]`` and ``[31]`` (-0.2 and -0.1
  ps), the path with release 1.0's thinnest hold margin (+1.3 ps at FF in
  run 020's sign-off). The hold miss was there before the swaps (two
  endpoints at the stage's input too).
- ``6_final`` (187 s) and ``6_gds`` (17 s) ended; the final report gives
  the same setup and hold.

``runs/026/clip_final.png`` (``make build/pictures/clip_final.png``, from
``flow/layout_picture.tcl``) shows that final database, north up, with the
402 added cells in green and the macros outlined: the counter flops and
their logic north of C2 and S (about 112 to 125 um east, 86 to 99 um north), the clipping flags and their
taps around the overlap-add in the south strip, and the scan hop buffers
scattered along the chains.

``signoff run signoff/blustery_tcn_clip.toml --only
frozen,goals,routing,parasitics,slack`` on that database (05:40 UTC, output
folder ``build/signoff_clip_partial``, output in ``runs/026/clip_partial_signoff.txt``) gave:

- ``frozen``: PASS, 4 of 4 (pins, pin order, outline, placement of every
  release 1.0 cell).
- ``parasitics``: FAIL, "51 of 54304 loaded nets have no or partial
  parasitics" at each corner. Sign-off's timing run reports
  ``STA-1648 instance u_control.clip_read_bit\[9\].merge:A not found`` and
  ``STA-1650 net u_control.clip_read_bit\[9\].merge not found`` for the
  SPEF: the 17 read data merge cells and their output nets, whose names the
  ECO takes from the patch netlist (``clip_read_bit[k].merge``), do not
  match between the written netlist and the SPEF, while the release 1.0
  names with brackets and the counter flops' do. A naming fix in
  ``flow/clip_cells.tcl`` (no bracket followed by a dot in a new name) is
  the next step; it has not been made.
- ``slack``: FAIL, 34 of 36: hold at FF -0.17 ps in both modes,
  ``u_buffer_ports.g_memory[0].data_q[23]`` to ``u_mem_c0.u_macro/wd_in[23]``,
  2 endpoints, as the flow's extraction showed; every other item passed,
  setup included. With 51 nets unannotated these figures are not final.
- ``routing``: PASS, 6 of 6: no router marker, no open or short.
- ``goals``: 3 of 6 passed, the ECO's own: 402 cells added (at most 500),
  0 moved (0), 727 nets rerouted (at most 1,500); 27 cells resized (the Vt
  swaps), none removed. The other three goals are the locked ones that need
  the figures of groups this run left out (bench and size), so they gave
  errors here.
- Figures of the run: setup +4.1 ps at SS (func), hold -0.17 ps at FF, wire
  529,170 um. The verdict line: ``SIGNOFF FAIL blustery_tcn-clip (not
  signed off): 2 passed; failed: parasitics, slack, goals``.

What is open
------------

- Release 1.1 has no full sign-off run, own checks, hand-off or release
  bars (``signoff/pending``, row ``eco_route``). Its final database of
  8f9ee5b misses hold by 0.17 ps at FF on two SRAM C0 write data pins, and
  51 nets on the new read data merge cells get no parasitics in sign-off's
  timing because of their names.
- The moves of new cells after a round have run only as a trial, not in
  the flow; the flow's route at 14 threads needed none. At 8 threads, the
  thread count of ``make signoff``, the route has not run at 8f9ee5b.
- ``make signoff`` of both levels does not fit five hours on this host:
  release 1.0's flow alone took 4 h 41 min.
- Nets rerouted: 727 by sign-off's count on the database of 8f9ee5b,
  within the goal of 1,500; a route at 8 threads may differ.
