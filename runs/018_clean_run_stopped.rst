Clean run of the frozen layout, stopped in detailed routing (run 018)
======================================================================

Run 018 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from an empty
build folder in a clean clone of commit 620c732, which differs from run 017
only in the locked limits (the 16-lane cycle bounds and the die outline) and
an empty pending file. It was meant as the one clean sign-off run of the
layout of runs 016 and 017.

Every stage up to global routing gave exactly the figures of run 016: the
same 3,089 hold buffers after shift hold repair, setup +6.9 ps SS after the
repair behind the tree, and the global route below.

Detailed routing was started beside run 019's, and the kernel's
out-of-memory handler stopped it 24 minutes in (``[5_2_detail_route]
failed``, dmesg ``Out of memory: Killed process 26429 (openroad.bin)``). One
detailed route of this block holds 21 to 26 GB (peak 26.4 GB in run 017's
ECO), and the machine has 47 GB, so two cannot run side by side. Run 018 was
not resumed, because run 019 took the same flow from an empty build folder
with the reordered scan chains and its route could not share the machine.
The "before" column of run 019's comparison at the final database is
therefore run 017, whose stages run 018 repeated exactly as far as it went.

Global route of runs 018 and 019
--------------------------------

The two runs differ only in the scan chain order (commit ec31a0a). The hops
are counted by ``signoff/scripts/scan_hops.tcl`` on each run's
``4_3_shift_hold.odb``.

===================================  ==============  ==============
Figure                               Run 018         Run 019
===================================  ==============  ==============
Chain order                          serpentine      by clock gate
Hops between clock gates             4,674           154
Hold buffers on the chains           2,258           156
Hold buffers in all                  3,089           932
Hold buffers of the repair after     1,604           548
the tree
Design area after shift hold         27,460 um2      27,299 um2
Setup after the tree's repair, SS    +6.9 ps         +0.9 ps
Setup at global route, SS            -13.6 ps        -4.2 ps
                                     (7 endpoints)   (4 endpoints)
Hold at global route, SS / FF        +26.0 / +10.0   +27.4 / +10.1
                                     ps              ps
Overflow                             0               0
Wire length                          611,713 um      615,679 um
Distance between chained flops,      24,713 um       33,623 um
summed over the hops (Manhattan)
===================================  ==============  ==============

Run 019 was kept running through detailed routing and sign-off: its hold
buffers fell by 70%, setup at global route is 9.4 ps better and its wire is
0.6% longer.
