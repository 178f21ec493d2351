Placement of the committed RTL
==============================

The RTL of commit 83d3380 (LANES = 16, split requantizer, drain pairs stored
by slot) went through ``make place`` and the CI targets. The working tree
of the hour referred to ``tcn_prefix_adder`` before design.json listed it,
and synthesis stopped on it as it should, so the run took the committed
files.

Figures
-------

Flat synthesis gave 47,714 cells and 6,254 um2 of standard cells::

    cells 6254.4 um2, macros 19567.0 um2, core 46109.6 um2 at 56%
    core 192.240 x 239.760 um, width to height 0.802, utilization 56.02%
    scan flops: 7560 on clk, 86 on reg_clk
    chains: 24, flops 318 to 319, lockup latches 1

The placed block holds 48,889 cells of 7,047 um2 and 4,554 taps, 57.7% of
the core with the SRAMs.

========  ==========  ==========  =================
Mode      WNS (ps)    TNS (ps)    failing endpoints
========  ==========  ==========  =================
func      -16.3       -169.5      28
shift     +1,536.5    0           0
========  ==========  ==========  =================

The failing registers::

    u_mac_array.g_accumulate[*].g_part[*].total[*]   24   -16.3
    u_sequencer.next_layer_q[*]                       4    -7.1

The worst path starts at the single flop ``u_mac_array.product_half`` and
spends 250 ps in its buffer tree (fanouts 12, 15, 19, 12 and 55) before the
accumulate adder. A copy of that select per lane group would recover it.

Checks
------

``make flow-ci check-floorplan`` passed every item and found all stages up
to date. ``signoff run signoff/blustery_tcn.toml --early
build/flow/3_3_place_gp.odb`` passed lock, placement, exceptions,
constrained (19 items) and sdc (23 items).
