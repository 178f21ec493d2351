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
