Release 1.1 ECO route against release 1.0's wires (run 024)
============================================================

Run 024 takes up the release 1.1 ECO route where run 023 left it: 240
violations that the incremental router kept against release 1.0's wires over
the new cells. Its first part was worked on run 023's database (a clone at
0917edf with run 023's build folder), each idea in a folder of its own and
judged at placement and global route before it was routed; that build folder
was lost with its machine before the last route ended. Its second part is
``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` at b6393d6 from an
empty build folder in a clean clone, on a new machine of the same kind (15
cores, 47 GB).

Rerouting the release 1.0 nets over the new cells
-------------------------------------------------

Route A took run 023's third placement (40f166c, 439 cells added) and
destroyed, before routing, the wires of the 44 release 1.0 nets that
``make eco-overlaps`` named, with 8 iterations a round:

- Round 1 left 1,858 violations after iteration 0 and 144 after iteration 1,
  then fell to 98. The known ``DRT-1231`` on
  ``u_overlap_add.overlap\[3\]\[10\]$_DFF_P_/SI`` cost one restart of the
  round.
- Round 2 destroyed the wires of the 97 nets named in those violations and
  ended at 98 again; it was stopped there.

Destroying the overlapping wires removed the violations against release 1.0
wires that run 023 could not lower (240 to 98). Of the 98 left, 87 lay in the
5 um squares from x 90 to 105 um and y 50 to 80 um, in the 20 um channel
between the halos of ``u_mem_c2`` and ``u_mem_s``: M2 shorts and end-of-line
keep-outs between new cells and the SRAM data nets
(``u_buffer_ports.g_memory...`` and ``drain_read_data``). Those squares were
not full: 50 to 58% of their area in release 1.0 cells and 6 to 12% in new
ones. The channel's M3 use on the global route, 21 to 29%, was the highest
of the block, since every SRAM data pin facing the channel is wired through
it. 63 of the 73 hold buffers sat there beside the counter flops, since each
hold buffer was placed at the end of its hop that entered a counter flop.
Ripping up the SRAM halo nets instead would reroute more than 838 nets, past
the ECO's goal of 1,500 with the rest of the change, so the next step moved
the cells instead.

Placement variants
------------------

Each variant ran stages 7_1 and 7_2 alone on run 023's release 1.0 database
(about 3 min each) and was judged on the global-route estimate, with release
1.0 on the same estimate at setup WNS -37.2 ps and TNS -1,811 ps at SS.

=========  ===================================  ==============================
Variant    Change in ``flow/clip_cells.tcl``    Result
=========  ===================================  ==============================
p60        hold buffers of hops into a counter  the hold buffers leave the
           flop sit at the net's driver         counter's squares
p50        p60 with ``ECO_FILL`` 0.5            worse: with no square free
                                                within reach, cells fall back
                                                to their first spot
p60c       p60, and no new cell in a channel    the counter flops split into
           narrower than 25 um between SRAM     two groups 65 um apart; the
           halos (``ECO_CHANNEL``)              counter's leaf slew 82 ps at
                                                TT on the estimate
p60d       p60c, and cells of one first square  the 16 counter flops together
           search from the square that took     at x 115 to 127 um, y 86 to
           the one before                       99 um
p60e       p60d, and the counter's gate hung    see below
           on the ``clk_regs`` leaf with the
           sink nearest its placed spot
=========  ===================================  ==============================

p60e, the variant committed in b6393d6: 402 cells added (36 of them hold
buffers, 73 before), 0 release 1.0 cells moved, 320 or 321 flops in each of
the 24 chains, setup WNS -37.2 ps and TNS -1,610 ps at SS on the estimate
(release 1.0 -37.2 ps and -1,811 ps), hold +7.9 ps at FF, 19 Vt swaps. The
gate hangs on ``clknet_4_13__leaf_clk_regs``, 20.4 um from that leaf's
nearest register. Its clock slews at TT on the estimate: 52.8 ps worst on the
leaf, 56.1 ps on the gated net (run 023's placement: 36.4 and 58.4 ps).
``make eco-overlaps`` on p60e found 71 markers on new cells on 34 release 1.0
nets, in 164 s at 31.2 GB. The route of p60e had not ended when the machine
was replaced; the whole run below routes the same placement.

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` started at 14:19 UTC
at b6393d6 in a clean clone with an empty build folder.

Release 1.0 was rebuilt in 1 h 40 min (``make final views`` ended at 15:59):

=====================  =========  ==============
Stage                  Time (s)   Peak memory
                                  (GB)
=====================  =========  ==============
synthesis                    119             0.5
floorplan to scan             40             0.5
global placement             300             0.9
clock tree and repair        242             1.6
global route                 343             2.5
detailed route             3,325            27.2
antennas and fill            164            32.4
timing ECO                 1,019            25.5
Vt swap                      241             2.1
final, GDS, views            187             2.9
=====================  =========  ==============

Detailed routing left 19,317 violations after iteration 0, 2,947 after
iteration 1, 1,961 after iteration 2, then 123 and 0. Its sign-off gave
``SIGNOFF PASS blustery_tcn: 28 passed``, and every one of the 16 figures
that ``--record`` wrote is equal to ``runs/signoff.csv`` of run 020 (setup
+3.628 ps SS, hold +1.291 ps FF, wire 521,867 um, cell area 7,598.3 um2), so
release 1.0 repeated exactly on a new machine for the third time. The own
checks (scan shift, four-state reset, Vt shares and leakage, clock report)
passed and ``make handoff`` passed its checksum check.

The release 1.1 stages ran beside that sign-off and repeated p60e:

================================  ====================  ====================
Figure (SS setup, FF hold, on     Release 1.0, same     Release 1.1 after
the global-route estimate)        estimate              7_2
================================  ====================  ====================
setup WNS                         -37.2 ps              -37.2 ps
setup TNS                         -1,810.9 ps           -1,610.2 ps
setup endpoints below 0           186                   171
hold WNS at FF                    +7.9 ps               +7.9 ps
cells added / moved                                     402 / 0
hold buffers on scan hops                               36
chain lengths                     (24 chains)           320 to 321
Vt swaps on release 1.0 cells                           19
================================  ====================  ====================

``make eco-overlaps`` took 143 s at 30.4 GB and named 34 release 1.0 nets
under the new cells (71 markers on new cells); 33 of them had wires, which
the route destroyed first. The route then ran:

- round 1, attempt 1: 1,640 violations after iteration 0, 90 after iteration
  1, then ``DRT-1231`` in iteration 2 on two pins at once,
  ``u_overlap_add.overlap\[7\]\[19\]$_DFF_P_/SE`` and
  ``u_overlap_add.overlap\[3\]\[10\]$_DFF_P_/SI``. The stage destroys the
  net of only the first pin that the error names, so attempt 2 (1,754, then
  180) stopped on the second pin, and attempt 3 ran the round's 8
  iterations. It ended at 145 violations, where the count had stayed for
  several iterations;
- round 2 destroyed the wires of the 67 nets that those violations name and
  routed them again: 498 after iteration 0, and again 145 at the end, in
  11 min 39 s at a peak of 23.6 GB. The stage then stopped, as it should,
  since the round had gained nothing, and failed with "the ECO route left
  145 violations", after saving ``7_3_clip_route_checked.odb``.

The 145 of round 2 are those of round 1: the same counts by type, layer and
5 um square, and 78 of them at the very same places. 107 lie on M2 and 32 on
M3: 63 end-of-line keep-outs, 55 shorts, 15 end-of-line spacings, 8 metal
spacings and 4 cut spacings. 78 lie between a new net and a release 1.0
net, 55 between two new nets and 12 between release 1.0 nets, counting the
nets named ``clip_*`` as new; the ECO's buffers drive nets with other names,
so this split is approximate. They gather
in a few squares, none of them crowded:

==================  ==========  ===========  =========  =========================
5 um square (um)    Violations  Release 1.0  New cells  New cells there
                                cells
==================  ==========  ===========  =========  =========================
x 95, y 80          44          51%          9%         21 (``clip_322_`` to
                                                        ``clip_344_``)
x 105 and 110,      36          55 to 56%    3 to 4%    16 (``clip_354_`` to
y 85                                                    ``clip_372_``)
x 130, y 40         16          38%          4%         10 (``clip_291_`` to
                                                        ``clip_303_``)
x 105 and 110,      17          43 to 53%    2 to 6%    18, four of them taps
y 30
==================  ==========  ===========  =========  =========================

The squares of the channel between ``u_mem_c2`` and ``u_mem_s`` (y 33 to 79
um), which held 87 violations in route A, now hold 6; the largest cluster
lies just above the channel's end.

``runs/024/clip_route_checked.png`` shows the checked database with the 402
new cells marked, and ``runs/024/route_violations.txt`` the counts above,
written by ``runs/024/count_violations.py`` from the reports of both rounds.

Diagnosis
~~~~~~~~~

Rerouting the release 1.0 nets over the new cells took the ECO route from
240 violations (run 023) to 145, and keeping new cells out of the SRAM
channel removed most of that channel's cluster. What is left does not follow the
density of the squares, and rerouting every net that a violation names
gives the same violations back. They therefore come from the router's fixed surroundings rather than from
its choices: the incremental router keeps every net that has wires as it
is, so a net whose wires were destroyed comes back the same way among the
same fixed neighbours.

The shapes at the first five violations of round 2 were read from
``7_3_clip_route_checked.odb`` (the nets' pins within 0.5 um and their wire
segments through the marker, by ``runs/024/pin_query.py``):

- (97.74, 82.12) M2 short: the output pin of the new ``u_control.clip_329_``
  (BUFx2) and the A1 pin of release 1.0's ``_59249_`` (AO21x1) four sites
  to its right, neither with a wire through the marker: a pin access
  conflict between neighbours.
- (98.60, 82.03) M2 short: release 1.0 net ``_20817_`` runs on M2 along the
  row edge (97.13 to 100.21 um at y 82.03) through the output pin of the
  new ``u_control.clip_327_`` (BUFx4), whose net comes in on M3 and M4. The
  check of the placed database did not name ``_20817_``, since its wire
  touches no shape of the new cell; round 2 destroyed it and the router put
  it back on the same track.
- (123.08, 89.17) and (123.51, 23.40) M2 shorts between two release 1.0
  nets at the pins of release 1.0 cells, after both were rerouted.
- (132.26, 42.03) M2 short between the B1 and B2 pins of the new
  ``u_control.clip_300_`` (AO33x2): the access wires of two of its own pins.

So the violations are pin access conflicts on M2 at and beside the new
cells, with release 1.0 wires that lie on the new cells' pin tracks and
that no check names. This was read for 5 of the 145.

The next steps are to free, before the route, every release 1.0 net with an
M2 or M3 wire within the new cells' footprints and their padding, not only
those that short a cell shape, and after each round every net with a wire
within a small window of each violation, so that the router has room to
move the neighbours; and to judge at placement wider padding of the new
cells in the four squares above. Either is to be checked against the goal
of at most 1,500 rerouted nets. Two faults of the scripts were seen and are not fixed
yet:

- ``flow/clip_route.tcl`` destroys the net of only the first pin that a
  ``DRT-1231`` error names, so a second pin in the same error costs one more
  attempt (about 10 min here).
- ``make signoff`` calls ``make signoff-clip`` after the ECO stages fail, and
  that target builds ``eco-views`` again, so the failing route runs a second
  time (stopped by hand after 5 min in this run).

Release 1.1 has no final database in this run, so its sign-off, own checks,
hand-off and release bars did not run.
