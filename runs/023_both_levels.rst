Both levels from an empty build folder (run 023)
================================================

Run 023 builds release 1.0 from an empty build folder in a clean clone and
then releases 1.0 and 1.1 with ``make signoff SIGNOFF_FLAGS=--record``. The
release 1.0 stages ran as ``make final views`` at commit c93ec4c, the first
commit of this work, whose flow differs from release 1.0's only in the
stage runner's time-outs (runs/021), from 00:22 to 02:21 UTC at 8 threads.
``make signoff`` then ran three times in the same build folder, at commits
1a36194, f52a507 and 40f166c. Each time every release 1.0 stage was up to
date, since none of its inputs had changed, and the command ran release
1.0's sign-off, own checks and hand-off beside the release 1.1 ECO stages.
The first two ended in the ECO's detailed routing, the third is the run
recorded in ``runs/signoff.csv``.

Release 1.0
-----------

The release 1.0 database of run 023 is run 020's: the final DEFs are equal
but for the checkout path in the names of the nets that synthesis names
after a source line. Its sign-off gave ``SIGNOFF PASS blustery_tcn: 28 passed`` in
each of the three calls, with run 020's figures, and its own checks and
``make handoff`` passed.

=====================  =========  ==============  ===================
Stage                  Time (s)   Peak memory     Run 020 time (s)
                                  (GB)
=====================  =========  ==============  ===================
synthesis                    120             0.5                  161
floorplan to scan             90             0.5
global placement             330             0.9                  395
placement repair              60             0.9
clock tree and repair        330             1.6                  396
global route                 496             2.5                  614
detailed route             3,784            25.6                5,160
antennas and fill            195            32.4                  255
timing ECO                 1,140            25.6                1,552
Vt swap                      300             2.1                  372
final, GDS, views            285             2.9                  318
=====================  =========  ==============  ===================

The times are those of ``build/flow/stage_usage.tsv``, which the stage
runner of commit c93ec4c rounded up to its 15 s watch. The fill stage's
peak is its check of the routed wires against the new fill cells.

Release 1.1
-----------

The ECO stages of each call repeated exactly up to detailed routing, and
only detailed routing differed between the calls. Stages 7_1 and 7_2 took
107 s and 57 s at 2.3 GB, and their figures are those of run 022's final
attempt: release 1.0's setup on the global-route estimate restored after
the Vt repair, hold +7.9 ps FF, 0 release 1.0 cells moved.

=====  ==========  ========  ===========================================
Call   Commit      Cells     Detailed route
                   added
=====  ==========  ========  ===========================================
1      1a36194     412       1,546 violations after iteration 0; DRT-1231
                             in iteration 2; the second attempt stopped
                             with 248, 179 of them in the square at 100,
                             50 um that the new cells filled to 94%
2      f52a507     414       six free sites beside each new cell: 1,307
                             after iteration 0, 181 after iteration 1,
                             DRT-1231 again; the second attempt stopped
                             with 188, around the counter flops
3      40f166c     439       new cells moved to squares at most 60% full:
                             1,586, then 267; DRT-1231 again; the second
                             attempt held 240 violations from iteration 4
                             to 64; the rerouted nets of the second round
                             were at 257 after two iterations when the
                             stage was stopped
=====  ==========  ========  ===========================================

Every call hit ``[ERROR DRT-1231] Pin
u_overlap_add.overlap\[3\]\[10\]$_DFF_P_/SI does not have access point``
in the third iteration of its first attempt, on a release 1.0 net that the
ECO does not touch; the stage then destroys that net's wires and routes
again, as release 1.0's timing ECO does.

In the third call the 240 violations that the router kept from iteration 4
to 64 were 208 on M2 and 27 on M3: 141 shorts, 59 end-of-line keep-outs,
23 spacing and 16 end-of-line spacing. 187 of them lie between a new cell
or net and a release 1.0 wire, 46 between new objects and 7 between release
1.0 objects. Iterations 5 to 64 took no time each: the incremental router
did not rip up the release 1.0 wires that cross the new cells' pins.

Diagnosis and next step
~~~~~~~~~~~~~~~~~~~~~~~

The ECO puts its cells into free sites, but those sites lie under release
1.0's M1 and M2 wires, and the router of an incremental run routes only the
nets without wires and those that it rips up itself. The first two calls
also crowded the new cells; spreading them (the free sites and the 60%
squares) did not remove the conflict with the existing wires. Destroying
the wires of the nets named in the violations (the second round of the
third call) started to fall again (1,303, 294, 257) but did not finish in
this session.

The next change is to reroute, with the change, every release 1.0 net that
has a wire or via over a new cell's footprint, found by a check of the
placed ECO database before routing. ``make eco-overlaps``
(``flow/clip_overlaps.tcl``) makes that check with ``drt::check_drc``, as
the fill stage does. On the third call's database it took 181 s and 31.2
GB, found 632 markers, 91 of them on new cells, and named 44 release 1.0
nets in those 91. Destroying the wires of those 44 nets before the ECO's
route has not been tried. Release 1.1 has no final database in this run, so
its sign-off, own checks and hand-off did not run.
