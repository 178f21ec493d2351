Release 1.0 on a slow host, and a trial of the wider ECO route (run 025)
=========================================================================

Run 025 started ``make final views FLOW_THREADS=8`` at 18:11 UTC at commit
5bb05a4 in a clean clone with an empty build folder, on a new machine of the
same kind (15 cores, 47 GB, Intel Xeon at 2.0 GHz), so as to run ``make
signoff`` of both levels on it once the release 1.1 route scripts were
changed. This host ran the flow about three times as slowly as run 024's,
so the release 1.0 flow was stopped by hand after its fill stage, and the
changed ECO route was tried on the detail-routed release 1.0 database
instead (below). Neither level was signed off in this run.

Release 1.0 from an empty build folder
--------------------------------------

Times are those of ``build/flow/stage_usage.tsv``:

=====================  ==========  ==============  ===================
Stage                  Time (s)    Peak memory     Run 024 time (s)
                                   (GB)
=====================  ==========  ==============  ===================
synthesis                     240             0.6                  119
floorplan to scan              80             0.5                   40
global placement              454             0.9                  300
placement repair               78             0.9
clock tree and repair         458             1.6                  242
global route                  748             2.5                  343
detailed route             10,557            26.0                3,325
antennas                       32             0.5
fill                          432            32.4                  164
=====================  ==========  ==============  ===================

(Run 024's 164 s counts antennas and fill together.)

Detailed routing left 19,317 violations after iteration 0, 2,947 after
iteration 1, 1,961, 123 and 0, the counts of runs 020 and 024, so the
layout repeats at 8 threads. Its iterations took 43.6, 56.6, 42.1, 22.8 and
5.3 min, 2 h 50 min in all (2 h 56 min with pin access and the write-back),
3.2 times run 024's 55 min; these are the iteration times that run 021's
slow host showed (43.6, 58.9, 40.5 and 19.7 min) before its time-out of
the day cut it. The stage time-out (14,400 s while the count falls) let the
stage end.

The stages through fill took 3 h 38 min here. The timing ECO, Vt swap and
final stages did not run; at run 024's times scaled by 2.5 to 3 they would
add about 70 minutes, so release 1.0's flow alone would take about 4 h 45
min on such a host (an estimate, not a measurement), and ``make signoff``
of both levels, with the ECO route and two sign-off runs, would not fit the
five hours that issue 13 allows. That is open; see "What is open".

The flow was stopped by hand at 21:49, when the timing ECO stage
(``6_2_eco``) had just started, because that stage's detailed route (25.5 GB
in run 024) and the trial route below (about 24 GB) cannot run side by side
in 47 GB.

Trial of the changed ECO route
------------------------------

Run 024 left 145 route violations after freeing only the 33 release 1.0
nets whose wires touched a shape of a new cell. Commits 7f5b46d and 65d7a2c
change ``flow/clip_route.tcl``:

- before routing, the wires of every release 1.0 net with an M2 wire over a
  new cell or its four free sites on each side are destroyed (a query of
  the wires in 5 um squares, in place of the 30 GB design rule check of
  ``make eco-overlaps``);
- after a round with violations left, the wires of every net with an M1 to
  M3 wire within a window around each violation are destroyed, 0.5 um after
  round 1, 1.0 um after round 2 and 1.5 um after round 3;
- a ``DRT-1231`` error that names several pins frees the nets of all of
  them;
- ``make signoff`` runs ``signoff-clip`` only when the ECO stages ended.

The trial ran stages 7_1 and 7_2 and then 7_3 by hand, with the same
commands as ``flow/eco.mk`` but with the detail-routed release 1.0 database
(``5_2_detail_route.odb``) as the start, since the final database was not
built, in a folder of its own. 7_1 and 7_2 ran at 6 threads beside the fill
stage, 7_3 at 14 threads alone. The start lacks the timing ECO and the Vt
swap of release 1.0, so its timing figures are not those of the release;
the trial judges the route alone.

- 7_1: 401 cells added (35 hold buffers), 0 release 1.0 cells moved, 188
  cells moved to freer squares, chains of 320 and 321 flops, 523 nets to
  route, 206 s at 2.2 GB. 7_2: one Vt swap, 133 s at 1.9 GB.
- Nets over the new cells: 1,083 with a wire on M1 to M3 within the padded
  cells (737 without the padding), 525 with a wire on M2 (390 without the
  padding), 32 on M1. With the 523 nets of the change, M1 to M3 would take
  the ECO past its goal of 1,500 rerouted nets before any round, so the
  first try, which freed 1,083, was stopped by hand during the router's pin
  access, 11 minutes in, and the stage was changed to free the M2 nets
  alone (65d7a2c).

The route of 65d7a2c started at 21:59 UTC and freed the 525 nets:

- attempt 1 of round 1: pin access 7 min, then 3,583 violations after
  iteration 0 (21 min) and 131 after iteration 1 (20 min). One minute into
  iteration 2 the router stopped with ``DRT-1231`` on
  ``u_overlap_add.overlap\[3\]\[10\]$_DFF_P_/SI``, the release 1.0 pin
  that stopped the first attempt of runs 023 and 024 too. The stage
  destroyed that pin's net ``_00811_`` and started the round again at
  22:58. Peak memory 23.9 GB at 14 threads.
- attempt 2: pin access 7 min, then 3,664 violations after iteration 0, 218
  after iteration 1, 155 after iteration 2 and 81 after iterations 3, 4 and
  5, where the router ended the round on its own (44.8 min for the
  iterations, 23.9 GB).
- Round 1 thus left 81 violations, against 145 in run 024 with only the 33
  overlapping nets freed.
- Round 2 found 893 nets with an M1 to M3 wire within 0.5 um of those 81
  violations and destroyed their wires at 23:47. With the 526 nets freed
  before and the 523 nets of the change, that makes about 1,940 nets
  rerouted, past the goal of 1,500, before the round had routed anything.
  The session closed with round 2 still running, so its count is not
  known.

What the trial shows:

- Freeing the release 1.0 nets with M2 wires over the new cells took the
  first round from 145 violations to 81 on this start. The start is not the
  release's (no timing ECO, no Vt swap), so the count is a guide, not the
  figure of the real ECO.
- The window of the later rounds is too wide for the goal: at 0.5 um on M1
  to M3 it names 11 nets a violation. A window on M2 alone, or the nets that
  each violation names plus those with an M2 wire on its track, is the next
  thing to count on this database before routing.
- ``DRT-1231`` on the same pin in three runs is not chance. Each costs a
  whole restart of the round, about 50 minutes on this host. Finding the
  pins without an access point before the route, and freeing their nets
  with the others, is the next change to try.

The excerpts in ``runs/025/`` are from the logs of this run:
``detail_route.txt`` (release 1.0's router iterations),
``trial_placement.txt`` (the figures of stages 7_1 and 7_2 of the trial)
and ``trial_route.txt`` (the trial route's freed nets, counts and errors).

What is open
------------

- Release 1.1 is not signed off: round 1 of the changed route left 81
  violations on the trial start and round 2 did not end;
  ``signoff/pending`` row ``eco_route``.
- The window of the later rounds frees too many nets for the goal of 1,500
  rerouted nets (893 after round 1 of the trial).
- The ``DRT-1231`` restart on ``u_overlap_add.overlap\[3\]\[10\]`` (runs
  023, 024, 025).
- The fix of ``make signoff`` (no second run of a failed ECO route) has not
  run in a whole ``make signoff``.
- On a host of this speed ``make signoff`` of both levels takes well over
  five hours (release 1.0 alone about five), against the five hours of
  issue 13.
- Release 1.0 was not rebuilt to its final database in this run; its
  sign-off of runs 020, 023 and 024 stands.
