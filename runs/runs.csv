run,date,commit,stage reached,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,note
000,2026-12-20,f12f09e,synthesis,,,,,,,"hierarchical synthesis: 62,335 cells with 32 lanes, 54,563 with 16; LANES set to 16"
001,2026-12-20,8d51ebd+,detailed placement,-339.5,-82090.5,,,,7048,first full RTL; requantizer multiply and MAC products fail; hold not judged before the tree
002,2026-12-20,0702967+,detailed placement,-102.1,-20558.6,,,,7013,requantizer split by the RTL; MAC accumulate and tap gather fail; early sign-off passes
003,2026-12-20,f12f09e+,global route (trial),3.9,0.0,,0,,6955,flat against hierarchical synthesis on one RTL snapshot; flat kept; WNS -44.3 ps from global-route parasitics
004,2026-12-20,83d3380,detailed placement,-16.3,-169.5,,,,7047,committed RTL; product_half fanout into the MAC accumulators is the worst path; flow-ci and early pass
005,2026-12-20,0702967+,global route (trial),-20.9,-313.3,8.1,0,,7717,"SRAM clocks fed by buffer chains: 59 hold buffers at SRAM inputs, none at the roots; 2,359 of 2,871 hold buffers on scan shift paths"
006,2026-12-20,ad04117,detailed placement,19.0,0.0,,,,,"half select out of the accumulate loop, end flags a cycle ahead; func and shift met at placement"
007,2026-12-20,83d3380+,detailed route (stopped in pass 2),-37.2,-1011.0,9.4,0,16857,7782,"no hold buffer at SRAM inputs (+8.3 ps fast); MAC products and clock-gate enables miss setup; first route pass 17.5 min, 16,857 violations"
008,2026-12-20,d422975,global route,2.4,0.0,9.6,0,,7889,"frozen RTL: after the tree and global route setup +2.4 ps slow, hold +9.6 ps fast, no SRAM hold buffer; 13.5% SLVT, 80.1 uW TT"
009,2026-12-20,d422975,detailed route,,,,0,2,,"converged to 2 M4 spacing violations where W0 sits on W1 and W2 on W3; database not saved; 1.08 um stack gap added"
010,2026-12-20,d422975,detailed placement,8.9,0.0,,,,,"1.08 um gap under W0 and W2 for the stacked read-data pins; floorplan check passes"
011,2026-12-21,8f4ece4,detailed route and fill; ECO route not clean,-38.6,-92.1,-17.4,0,0,,"stack gap routed clean in 76 min (25.4 GB); 63 SRAM hold buffers; ECO route left 990 clock-to-rail spacing violations on M1 and M2 and was abandoned"
012,2026-12-21,cf70a97,full sign-off without the ECO,-12.5,-12.5,-232.8,0,0,7784.6,"SIGNOFF FAIL: rtl (tap_last_q), slack (func setup and hold, shift hold from the early reg_clk tree), electrical (one slew, 13 port buffers), record; drc, lvs, routing, ir (1.09%) pass; SLVT 5.9%"
013,2026-12-21,026b8c8,full layout and sign-off,0.07,0.0,-62.6,0,0,7738.1,"frozen RTL (96bfe29) with port buffers, reg_clk root chain, shift hold stage and clean ECO route; SIGNOFF FAIL before pending update: shift hold into the register port, clock slew 125.7 ps at TT, port skew 56.9 ps, func hold -1.3 ps FF; rtl, electrical and func setup pass"
014,2026-12-21,3e8d335,ECO from run 013 fill stage and sign-off (probe),-13.2,,-6.9,0,0,7737.46,"ECO recentring of the reg_clk chain and leaf moves: shift hold SS met, TT -2.1 and FF -6.9 ps out of the register port; clock slew 1 pin (a dummy load); setup, hold and slew regress from the restart with final parasitics; build folder lost"
015,2026-12-21,3e8d335,ECO from run 013 fill stage (cut off),,,,,,,"ECO with run 014 parasitics; cut off in its route when the machine was shut down; no result"
016,2026-12-21,14e03c3,full layout and sign-off,-1.24,-1.24,-17.2,0,0,7760.3,"timed clock gates in the flow, leaf moves at the tree, port register moves in the ECO; SIGNOFF FAIL: func setup -1.2 ps (input budget read before the parasitics), shift hold -11.0 to -17.2 ps out of the register port (ECO took 2 root buffers out); clock slew, port skew and func hold pass"
017,2026-12-21,2c1b58f,ECO to sign-off on run 016 fill stage,4.57,0.0,1.5,0,0,7760.5,"ECO centres the reg_clk chain on the shift hold window (chain kept) and reads the SDC after the parasitics; SIGNOFF FAIL only on two pending rows that no longer fail; every slack, clock, electrical, drc, lvs, routing, ir and power item passes; goals open (32-lane bound)"
018,2026-12-21,620c732,detailed route (stopped),-13.6,,10.0,0,,,"clean run of the frozen layout with the locked 16-lane bounds; every stage up to global route repeats run 016 exactly (3,089 hold buffers); detailed route stopped by the out-of-memory handler beside run 019's; figures at global route"
019,2026-12-21,ec31a0a,final database (early sign-off),2.3,0.0,-0.24,0,0,7598.3,"scan chains ordered by clock gate: 932 hold buffers at placement (3,089), 946 final; ECO faults RSZ-0074 and DRT-0222 fixed (5d338f5, bb45916, 29f697e); early sign-off of timing, crossings, structure, placement and clocks fails only hold/shift/TT -0.24 ps, from the ECO's shift window read without the root chain's wires (fixed in a22550f)"
020,2026-12-21,a22550f,full layout and sign-off,3.63,0.0,1.3,0,0,7598.3,"make signoff from an empty build folder (clone at 29f697e, moved to a22550f before the ECO); scan chains by clock gate, ECO fixes; signoff run --record: SIGNOFF PASS, 28 groups; own checks pass; 946 hold buffers (3,227 in run 017)"
021,2026-12-22,3cdf67f,detailed route (cut by time-out),-4.2,-9.8,10.1,0,,,"make signoff of release 1.0 on another host of this kind: every stage through global route repeats run 020 at 1.3 to 1.7 times its time; detailed route ended by STAGE_TIMEOUT=10800 in iteration 4 with 58 violations (87 after iteration 3); figures at global route; time-outs fixed in c93ec4c"
022,2026-12-22,3c87aa5+,ECO at global route,-36.1,-1485.9,5.0,0,,,"release 1.1 ECO developed on run 020's final database, judged on global-route parasitics against release 1.0 on the same estimate (-37.2 ps, TNS -1810.9 ps); 412 cells added, none moved; 13 Vt swaps; figures of the last attempt"
023,2026-12-22,40f166c,release 1.0 signed off; release 1.1 ECO in detailed route (stopped),3.63,0.0,1.3,0,,7598.3,"make signoff of both levels in one build folder: release 1.0 stages from empty at c93ec4c (1 h 59 min, detailed route 63 min, peak 32.4 GB), then three calls at 1a36194, f52a507, 40f166c with release 1.0 up to date; release 1.0 SIGNOFF PASS 28 passed in each, own checks and hand-off pass; the release 1.1 ECO route left 248, 188 and 240 violations against release 1.0 wires over the new cells; figures of release 1.0"
024,2026-12-22,b6393d6,release 1.0 signed off; release 1.1 ECO in detailed route (145 violations),3.63,0.0,1.3,0,,7598.3,"make signoff of both levels from an empty build folder on a new machine: release 1.0 in 1 h 40 min (detailed route 55 min, peak 32.4 GB), SIGNOFF PASS 28 passed with run 020's 16 recorded figures exactly, own checks and hand-off pass; ECO after rerouting the 33 release 1.0 nets over the new cells and keeping new cells out of the SRAM channel: 402 cells added, 0 moved, route left 145 violations in two rounds (run 023: 240); figures of release 1.0"
025,2026-12-22,5bb05a4 / 65d7a2c,release 1.0 through fill; release 1.1 ECO route trial (81 violations after round 1),-4.2,-9.8,10.1,0,,,"figures of release 1.0 at global route; release 1.0 from an empty build folder on a host about three times slower in detailed routing (2 h 56 min; iterations 43.6, 56.6, 42.1, 22.8, 5.3 min with run 024's counts 19,317 to 0), stopped by hand after fill; the ECO route of 65d7a2c tried on the detail-routed release 1.0 database at 14 threads: 401 cells added, 0 moved, 525 release 1.0 nets with M2 wires over the new cells freed (1,083 for M1 to M3), DRT-1231 on overlap[3][10]/SI restarted round 1, which then left 81 violations (run 024: 145); round 2 freed 893 more nets within 0.5 um of them, past the goal of 1,500 rerouted nets, and had not ended at the session's close; no sign-off"
026,2026-12-23,db1ed32 / 8f9ee5b,"release 1.0 signed off; release 1.1 ECO routed clean at 8f9ee5b, partial sign-off fails hold and parasitics",3.63,0.0,1.3,0,,7598.3,"make final views then make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record on run 025's build folder, slow host: release 1.0 flow 4 h 41 min from empty in all (timing ECO 46 min), SIGNOFF PASS 28 passed with runs/signoff.csv unchanged, own checks and hand-off pass; ECO with new cells moved off release 1.0 M2 wires: 402 cells added, 0 moved, 205 release 1.0 nets freed before the route (run 025: 525), round 1 left 64 violations after a DRT-1231 restart, rounds 2 and 3 gave the same 64 back; at 8f9ee5b (new cells moved at violations after a round, access pin nets freed first) make eco-final FLOW_THREADS=14 routed clean in round 1 (2,457 to 0, 30 min), final setup +5.4 ps SS, hold -0.2 ps FF on two SRAM C0 write data pins; signoff --only frozen,parasitics,slack: frozen pass, hold -0.17 ps FF, 51 nets of the new clip_read_bit[k].merge cells without parasitics (netlist and SPEF names differ); figures of release 1.0"
027,2026-12-23,631c8eb,"release 1.1 laid out from its own RTL and signed off",6.17,0.0,0.6,0,0,7738.5,"make final views then make signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--record from an empty build folder on a 15-core AMD EPYC host: CLIP merged into rtl/, residual hold in the drain and the register acknowledge kept a level through a core reset; fixed core outline (56.01% at the floorplan); flow 1 h 50 min (detailed route 55 min, 0 violations); timing ECO now splits nets of 64 or more loads on failing paths (-62.6 ps SS before, two nets, 12 buffers) and moves leaf buffers over 30 um from their registers (clock slew 64.6 ps at TT before); SIGNOFF PASS 28 passed in 22 min, setup +6.2 ps SS, hold +0.6 ps FF, clock slew 52.5 ps TT; own checks pass"
