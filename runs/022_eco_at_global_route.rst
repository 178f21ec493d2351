Clipping counter ECO judged at global route (run 022)
=====================================================

Run 022 is the development of the release 1.1 ECO up to global routing, on
the final database of run 020 (release 1.0), in a build folder of its own.
Each attempt ran ``flow/clip_cells.tcl`` with 4 threads and timed the block
on global-route parasitics before and after the change, in one session, so
that the estimate's own error cancels. No attempt was routed in detail.

The patch (``eco/clip_patch.v``) maps to 248 cells in its final form, the 16
counter flops and their ICGx3 gate among them. Its equivalence with the
synthesized patched RTL was proved by ``signoff run --only equiv`` on the
database of attempt 2 (``PASS equiv 6 of 6 items``, compared with
``scan_en`` and ``scan_mode`` at 0).

Attempts
--------

Release 1.0 itself, on the same estimate, gives setup -37.2 ps SS (TNS
-1,810.9 ps, 186 endpoints) and hold +7.9 ps FF; sign-off found +3.6 ps on
the extracted wires.

=======  =============================================  =========  ===========  =========
Attempt  Change                                         WNS SS     TNS SS       Failing
                                                        (ps)       (ps)         endpoints
=======  =============================================  =========  ===========  =========
1        patch inputs on the existing nets                 -124.3   -16,361.8        583
2        one buffer on the reset and on the scan            -77.0   -10,434.1        483
         enable, and a buffer at each end of the long
         scan hops
3        a buffer beside each flop that the patch           -44.8    -2,959.6        283
         reads
4        each read data bit ends in an SLVT OR2, and        -37.2    -2,543.7        277
         the reset comes from a leaf with slack
5        flops within 30 ps of failing are read behind      -37.2    -1,964.2        208
         their strongest buffer
6        hold buffers on the short scan hops                -37.2    -1,955.1        208
7        Vt repair at global route (stage 7_2)              -36.1    -1,485.9        169
=======  =============================================  =========  ===========  =========

Attempt 1 loaded the root gate of the core reset tree (an AO21x1) with
9.5 fF, 150 ps of slew, and put the reset paths at -124.3 ps. Its scan hops
ran from the counter flops' QN outputs over 160 to 180 um, and two of them
broke the 320 ps slew limit. Attempt 2 took the reset and the scan enable
through one buffer each inside the patch and buffered both ends of each scan
hop. The worst path then started at ``u_sequencer.group_wide_q``, whose QN
now drove 10.1 fF at 164 ps of slew over the new wire to the flags. Attempt
3 read every register through a buffer placed beside it, which left the read
path: the new AO21x1 at each ``read_data_q`` D pin added 31 ps to bit 7.
Attempt 4 ended each bit in an SLVT OR2 and took the reset from the net of
its buffer tree nearest ``u_control`` among those with 20 ps of slack
(net5085, +141.1 ps), since the nearest one (net5087) lies on the reset's
worst paths and gave -43.0 ps. Attempt 5 read ``overlap_valid`` and the
address registers behind their strongest buffers, which took the overlap
paths from 9 ps worse to 3 ps worse.

After attempt 5, 386 endpoints were worse than in release 1.0, most by under
a picosecond. The largest changes were the register read path
(``read_data_q[7]`` from +12.5 to -10.0 ps), the overlap-add's pair 7
(``samples[3]`` from -22.1 to -24.9 ps) and the gate of SRAM C1's data
(``g_memory[1].u_data_gate`` from -7.6 to -13.6 ps). The Vt repair of
attempt 7 swapped 13 release 1.0 cells on those paths (the reset tree's root gate
among them) to LVT or SLVT, and
brought every endpoint back to its release 1.0 slack or 5 ps, with fewer
failing endpoints than release 1.0 on this estimate.

Attempt 6 put 46 buffers on the 13 scan hops that were short of the 10 ps
hold margin at FF, all of them hops into a counter flop, whose clock comes
through the counter's gate. Hold at FF was then +5.0 ps on the estimate
(release 1.0: +7.9 ps).

The final attempt added 412 cells (248 of the patch, 86 tap buffers, 32
scan buffers and 46 hold buffers), moved no release 1.0 cell, and put the
16 counter flops into chains 5 and 9 to 23, which then hold 320 or 321
flops. The stages of ``flow/eco.mk`` are this attempt.
