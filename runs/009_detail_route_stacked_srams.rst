Detailed routing of the frozen RTL and the stacked SRAM pins
===========================================================

Detailed routing of run 008's globally routed block ran for 1 h 27 min with
eight threads (peak 26 GB) and converged to two violations, which then stayed
through the last 57 iterations.

======================  ==========
Iteration               Violations
======================  ==========
0                       13,195
1                       2,514
2                       1,832
3                       98
4                       18
5 and 6                 8
7 to 63                 2
======================  ==========

The total signal wire length was 514,635 um. Both violations are M4 spacing
at the corner where a weight macro sits directly on another::

    violation type: Metal Spacing
        srcs: inst:u_weight_store.u_bank3.u_macro net:u_weight_store.u_bank2.read_data\[0\]
        bbox = (164.1740, 162.2400) - (164.1980, 162.2880) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_weight_store.u_bank1.u_macro net:u_weight_store.u_bank0.read_data\[0\]
        bbox = (37.5460, 162.2400) - (37.5700, 162.2880) on Layer M4

Cause
-----

W0 sits on W1 and W2 on W3 with no gap. The lowest read-data pin of the upper
macro (``rd_out[0]``, 48 nm above its lower edge) can only be reached by a wire
that runs along the lower macro's top edge, inside the M4 spacing to that
macro's obstruction. No routing order removes it, which is why the count stayed
at two.

Fix
---

``flow/macros.tcl`` now leaves a gap of 1.08 um (``SRAM_STACK_GAP``, four
placement rows) between the top row of weight macros and W1 and W3, and C0 and
C1 move down with them. The south strip keeps 30.8 um of height. The stage
script stopped before saving, so the routed database of this run was lost.
``flow/detail_route.tcl`` now saves the database before it checks the
violations, so that a stage that fails can still be read and repaired.

The new floorplan was placed again and held to the floorplan and scan
targets (run 010). It has not been routed yet.
