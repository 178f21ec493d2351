Rebuild of release 1.0 cut off by its own time-out (run 021)
============================================================

Run 021 is ``make signoff`` at commit 3cdf67f (release 1.0) from a clean
clone with an empty build folder, on a host of the same kind as this one
(15 cores, 48 GB) with nothing else running. It was made as a new user of
the repository would make it, to confirm that release 1.0 can be rebuilt.

Every stage through global routing repeated run 020's figures: global route
setup -4.2 ps SS (TNS -9.8 ps) and hold +10.1 ps FF; after the tree's repair
+0.9 ps setup and +8.3 ps hold FF, 548 hold buffers, 1,204 SRAM input
buffers and 62 SRAM hold buffers; 615,677 um of global route wire. Each
stage took 1.3 to 1.7 times as long as in run 020 (synthesis 274 s, global
placement 531 s, global route 796 s).

Detailed routing was ended by ``STAGE_TIMEOUT=10800`` in ``flow/route.mk``
exactly three hours after it started, in its fifth iteration (iteration 4)
with 58 violations left, and ``make signoff`` stopped with exit 2 after 3 h
38 min, before any sign-off or hand-off.

=========  ==========  ==========
Iteration  Time (min)  Violations
=========  ==========  ==========
0          43.6        18,982
1          58.9        3,050
2          40.5        2,049
3          19.7        87
4          (cut)       58 left
=========  ==========  ==========

The detailed route's peak memory was 25.4 GB. Run 020's whole detailed
route took 86 min on this host (iteration 0 in 23 min).

Diagnosis
---------

The time-out of 10,800 s was 2.1 times run 020's 5,160 s, and detailed
routing on that host ran 1.9 to 2.5 times slower per iteration than here,
more than the other stages' 1.3 to 1.7. A fixed time-out cut a run that
was still converging (87 violations before the last iteration, 58 during
it), so the release rested on a run that a host of the same kind could not
repeat from the repository.

Fix
---

Commit c93ec4c gives each long stage a time-out of at least 2.5 times its
time in run 020, written beside it in ``flow/route.mk``, and teaches
``flow/run_stage.sh`` to watch a progress figure. Detailed routing
(``STAGE_PROGRESS`` on the router's violation count) gets 14,400 s, 2.8
times run 020's stage, and past that it goes on while each new count is
lower than the one before. It is ended at the first count that does not
fall, or when no new count comes within half the time-out
(``STAGE_STALL``). Every stage now writes its time and the peak memory of
its largest process into ``build/flow/stage_usage.tsv``. ``make
stage-test`` (in CI) shows that a falling count keeps a stage running past
its time-out, and that a count that stops falling, a count that stops
coming and a plain time-out each end it.

The layout of release 1.0 is unchanged by this: the time-outs and the
watch are not inputs of any stage's stamp.

Where detailed routing spends its time
--------------------------------------

Iteration 0 of run 021 left 6,114 end-of-line keep-out, 3,166 recheck and
1,612 short violations on M2, of 18,982, while global routing had used only
22.5% of M2 (16.8% of all layers) with no overflow. ``make route-probe``
ran the router's first pass alone (``flow/route_probe.tcl``,
``-droute_end_iter 0``) on run 023's global route, which is run 020's, and
mapped its violations against the cells in 5 um squares
(``flow/route_density.py``). At 12 threads it left 19,317 violations, as
run 020 did at 8, 12,562 of them on M2 (6,294 end-of-line keep-out, 3,167
recheck, 1,586 short). ``runs/021/first_pass_m2.txt`` gives the figures and
``runs/021/first_pass_m2.png`` the map (M2 violations in red over cell
density in grey, north up).

The M2 violations follow the pins: their correlation over the squares is
0.63 with pins per um2 and 0.57 with cell area. The squares from 49% cell
area up, half of those that hold cells, carry 76% of the violations, about
22 to 25 each, and the count does not rise further with density, so most of
the first pass is spent on pin access that is spread evenly over the logic
rather than on a few crowded spots. The worst squares are not the densest:
120 violations at 60, 185 um and 100 at 65, 155 um, in squares 33% and 17%
full, lie along the west edge of W4, whose pins face channel A, and under
its south-west corner, where the weight buses leave the macro.

Two changes were judged at global route, without changing release 1.0:

- One site of padding on each side of every cell in detailed placement
  (``make padding-probe PAD_SITES=1``) left global routing as it was: M2
  22.58% against 22.55%, no overflow, 617,375 um of wire against 615,679
  um, setup +6.4 ps against -4.2 ps SS at global route. It did not lower the
  pins per um2 either (highest square 19.1 against 18.4), so it does not
  reach the cause.
- A global-route margin of 0.45 on M2 in place of 0.25 (``make m2-probe
  PROBE_M2=0.45`` on run 023's tree, then ``make route-probe``) moved 16%
  of the M2 demand to M4 and M6 (186,355 to 156,808 tracks of M2) with no
  overflow, 0.4% more wire (618,151 um) and setup -6.9 ps against -4.2 ps
  SS at global route. The first pass then left 17,794 violations against
  19,317, 11,192 on M2 against 12,562 (shorts 1,122 against 1,586), in the
  same time (11 min 27 s against 11 min 31 s at 12 threads); the worst
  squares stayed at W4's west edge (``runs/021/first_pass_m2_margin.txt``).

What a future base layout should change, from these figures: keep M2 for
pin access, by a larger global-route margin on M2 where pins crowd, and
give the logic in front of W4's and W5's pin edges room, by a partial
placement blockage over the first 10 um of channel A and below the
macros' south-west corners, so that the weight buses reach the pins on
M3 and M4. The margin's effect on the whole detailed route was not
measured, and the blockage was not tried. Release 1.0 is not changed for
either.
