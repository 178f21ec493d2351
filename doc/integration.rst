Integration notes
=================

Blustery-TCN is one flat ASAP7 hard block of 201.744 x 250.560 um with ten
SRAM macros inside. It takes the PCM stream from the audio front end, sends the
enhanced stream to the playback mixer and marks each hop to the audio DSP. A
host loads it through a register port on its own clock. Every functional port
is on the south edge and every scan port on the west edge. The ports and
registers are specified in :doc:`interface`, and the arithmetic, schedule and
floorplan in :doc:`plan`.

The figures on this page come from run 020 (``runs/020_signoff_pass.rst``),
the layout of release 1.0, unless another run is named. Release 1.1 (run 027,
``runs/027_release_1_1_layout.rst``) is laid out anew from its own RTL in the
same outline, with the same pin script, macro placement, supply grid and
clocking, so its pins, pin order, macros and grid follow the same rules. Its
clock latencies, port timings, scan chain lists and power differ in detail,
and the tables below have not yet been refreshed from its hand-off folder.
Take those figures from release 1.1's own views.

Hand-off views
--------------

The hand-off folder ``build/handoff/`` holds one set of views, all written from
the final database of one layout run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - What it holds and how you use it
   * - GDS
     - The layout with the ASAP7 cells. The ten SRAMs are instances of the
       kit's ``fakeram7_256x256`` and ``fakeram_256x64``, which have no layout
       in the kit, so they stay empty in the stream. Merge it into the chip
       stream.
   * - LEF
     - The abstract for your floorplan and router: the outline, the signal pins
       on M5 (south) and M4 (west) and the supply pins on M9. It blocks every
       layer from M1 to M9 over the block (0 to 197.424 um by 0 to 247.559 um),
       so your router takes no route across the block.
   * - Liberty, SS, TT and FF
     - A timing model of the block in ``func`` mode for each corner, written
       from the final database and its extraction in a session of its own. It
       gives the setup and hold of every input and the clock-to-output of every
       output at the clock pins, with the clock insertion of the block
       included. Use it when you time the block as one cell. There is no model
       of ``shift`` mode.
   * - Netlist
     - The final Verilog netlist with the scan flops, lockup latch and
       buffers. Use it for chip gate-level simulation, and with the SPEF for
       flat timing. Simulate the SRAMs with the project's plain-write models
       in ``tb/macros/``, because the kit's models OR each write into the old
       word (finding R3 of :doc:`design_review`).
   * - SPEF, SS, TT and FF
     - The parasitics of the routed block for flat timing with the netlist.
       The kit has one set of RC rules for every corner, so the three files of
       run 020 are the same.
   * - SDC, ``func`` and ``shift``
     - The constraints of each mode, written by the tool from the final
       database with every port budget as a number. These are the budgets
       that the block was closed against, and your side of each port must
       meet them.
   * - Vt and leakage report
     - The Vt shares and TT standard-cell leakage of the first timing-closed
       database (the ECO stage) and of the final one, for the leakage budget of
       the chip.

The hand-off folder of run 020 holds twelve files: the GDS, the LEF, the three
Liberty files, the netlist, the three SPEF files, the ``func`` and ``shift``
SDCs and the Vt and leakage report. Its ``SHA256SUMS`` gives the checksum of
each file, the sign-off verdict PASS and the commit a22550f. The list marks
that commit as having uncommitted changes, which are the figures that the
sign-off run wrote to ``runs/signoff.csv``.
``make handoff-check`` holds the folder to that list, and it passed in run 020.
The three SPEF files of run 020 have one checksum.

=============================  ======  ======  ======  ============
Database (run 020)             RVT     LVT     SLVT    TT leakage
=============================  ======  ======  ======  ============
ECO stage, before the Vt swap  78.2%   7.4%    14.4%   81.667 uW
final                          89.4%   3.2%    7.4%    46.748 uW
=============================  ======  ======  ======  ============

Placing the block
-----------------

Place the block with its south edge facing the audio subsystem. The PCM and hop
ports have budgets of 0.4 ns on each side of the boundary, which hold only if
the audio subsystem's flops are next to the block. The register port has 2.5 ns
and can be routed from the far configuration fabric. The LEF gives no symmetry,
so your placer keeps the block as drawn.

Signals inside the block use M1 to M7 only, and run 020 has no signal wire on
M8 or M9. The supply mesh covers the block on M8 and M9, and the LEF blocks
every layer, so plan your routes around the block.

Pin map
~~~~~~~

The positions are the pin centres in the final DEF of run 020, measured from
the die's lower left corner, and they are the same as in run 017. Each group
is placed in the order shown, lowest bit first, at a pitch of 0.096 um. A
south pin is 0.024 um wide and 0.084 um deep on M5, and a west pin the same on
M4. The flow places each group within a share of the core edge
(``flow/pins.tcl``), so a later layout can move a group within the region in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 9 43 7 21 20

   * - Edge
     - Pins in order
     - Layer
     - Run 020 (um)
     - Region (um)
   * - south
     - ``pcm_in_valid``, ``pcm_in_ready``, ``pcm_in_data[0]`` to ``[15]``
     - M5
     - x = 52.188 to 53.820
     - x = 12.04 to 54.53
   * - south
     - ``rst_n``, ``clk``
     - M5
     - x = 65.916 and 66.012
     - x = 58.39 to 66.11
   * - south
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_rdata[0]`` to ``[31]``
     - M5
     - x = 97.404 to 105.468
     - x = 69.98 to 139.49
   * - south
     - ``hop_start``, ``hop_done``, ``pcm_out_valid``, ``pcm_out_ready``,
       ``pcm_out_data[0]`` to ``[15]``
     - M5
     - x = 143.388 to 145.212
     - x = 143.35 to 189.70
   * - west
     - ``scan_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]``
       in turn for i = 0 to 23
     - M4
     - y = 28.476 to 33.180
     - y = 5.32 to 33.18, below C0
   * - top
     - ``VDD`` and ``VSS``, nine straps each (see Power)
     - M9
     -
     -

The north and east edges have no pins. Every port except the two clock ports
has a buffer next to its pin. In the Liberty of run 020 an input pin presents
about 1 fF (0.84 to 1.99 fF), the ``clk`` pin 12.6 fF and the ``reg_clk`` pin
1.1 fF at SS.

Clocks
------

The block has two functional clocks, asynchronous to each other, and
``reg_clk`` must be at least three times slower than ``clk``. In scan shift
both clock ports carry one scan clock. Each port drives its own tree. The
``reg_clk`` tree starts with a chain of buffers (``reg_clk_root_delay_1``
to ``_9`` in the netlist of run 020), whose length the ECO sets so that
shift-mode hold is met on the paths between the two trees.

The insertion delays below are the mean clock arrival at the registers of each
clock as sign-off measures it, midway between early and late arrival, with the
SRAMs and clock gates left out (run 020).

=========  =========================  =======  ============  =====================
Clock      Port                       Period   Uncertainty   Mean insertion (ps)
                                               setup, hold   SS / TT / FF
=========  =========================  =======  ============  =====================
clk        ``clk``                    1.0 ns   30 ps, 8 ps   415.1 / 293.3 / 224.3
reg_clk    ``reg_clk``                5.0 ns   30 ps, 8 ps   456.5 / 316.8 / 236.6
scan       ``clk`` and ``reg_clk``    10 ns    30 ps, 8 ps   415.6 / 293.6 / 224.5
=========  =========================  =======  ============  =====================

The clock report (``make clock-report``) gives the spread of late arrivals on
the final database at SS.

=========================  =====  ==========  =========  ==========
Sinks (run 020, SS, late)  Count  First (ps)  Mean (ps)  Last (ps)
=========================  =====  ==========  =========  ==========
``clk`` registers          7,581  397.6       445.9      524.9
SRAM clock pins            10     327.3       374.2      394.2
``reg_clk`` registers      88     473.1       485.4      489.2
=========================  =====  ==========  =========  ==========

The registers behind the ports are held close to the mean. At SS the 122
``clk`` port registers lie within 43.8 ps of it (limit 50 ps) and the 85
``reg_clk`` port registers within 10.1 ps (limit 250 ps), in run 020.

The Liberty also states the clock insertion at each clock pin as a minimum and
maximum clock tree path, so that you can balance your tree against the block
(run 020).

===========  =================  =================  =================
Pin          SS, min to max     TT, min to max     FF, min to max
===========  =================  =================  =================
``clk``      271.1 to 463.5 ps  201.8 to 331.7 ps  160.4 to 256.2 ps
``reg_clk``  434.9 to 458.6 ps  303.6 to 319.1 ps  227.2 to 238.5 ps
===========  =================  =================  =================

Clock your flops next to the block from a tree that reaches them at about the
block's mean insertion delay, since the port budgets assume it (see below).

In scan shift, drive both clock ports from one scan net with matched branches.
The shift constraints launch one scan clock edge at both pins at once, and the
hold margin across the two trees is small. Read by ``flow/shift_window.tcl`` on
the final database of run 020 with its extraction, one corner a session, the
paths into the register port have +36.9 ps at SS, +22.2 ps at TT and +17.1 ps at
FF, and those out of it +38.5 ps, +20.1 ps and +9.5 ps. A ``reg_clk`` pin that
sees the edge later than ``clk`` takes from the first figures, and a late
``clk`` pin from the second. In
the sign-off run of run 020 every hold path of ``shift`` has at least +23.2 ps
at SS, +11.4 ps at TT and +1.3 ps at FF, and the worst of them lies inside the
``clk`` tree.

Port budgets
------------

A port's budget is the delay outside the block, counted from the clock edge at
one register of the block near the mean insertion delay of its clock. An input
delay of 400 ps lets your flop's clock-to-output and the wire to the pin take
up to 400 ps after that edge, and the minimum of 0 means the input must not
change before it. An output delay of 400 ps leaves your side 400 ps from the
pin to your flop, with its setup. The budgets therefore hold as stated when
your flops see the clock at the block's mean insertion delay. An earlier clock
at your flops costs setup on the outputs of the block and hold on its inputs,
and a later one the reverse.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 14 22

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Driver or load
   * - ``pcm_in_valid``, ``pcm_in_data``, ``pcm_out_ready``
     - ``clk``
     - 400 ps, 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``pcm_in_ready``, ``pcm_out_valid``, ``pcm_out_data``, ``hop_start``,
       ``hop_done``
     - ``clk``
     -
     - 400 ps, 0
     - 4 fF
   * - ``rst_n``
     - ``clk``
     - 400 ps, 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,500 ps, 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 2,500 ps, 0
     - 10 fF
   * - ``reg_rst_n``
     - ``reg_clk``
     - 400 ps, 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_in`` in ``func`` (``scan_mode`` and ``scan_en`` held at 0)
     - ``clk``
     - 400 ps, 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out`` in ``func``
     - ``clk``
     -
     - 400 ps, 0
     - 4 fF
   * - every port in ``shift``
     - scan
     - 4,000 ps, 0
     - 4,000 ps, 0
     - 4 fF

The SDC drives the clock ports with the same buffer. Paths between ``clk`` and
``reg_clk`` are bounded at 1.0 ns without clock latency and have no hold check,
because the register port passes its request and acknowledge through level
synchronizers and holds its buses stable around every capture.

Sign-off chose the registers below as the ones that the budgets count from, one
for each clock and corner, with their insertion delay in parentheses (run 020).
The SDCs of the hand-off folder of run 020, written with all three corners read
at once, count the ``func`` budgets from
``u_sequencer.fill_count[1]$_SDFF_PP0_`` for ``clk`` and from
``u_regport.write_data_in[12]$_DFF_P_`` for ``reg_clk``, and the ``shift``
budgets from ``u_window.fill_position[3]$_SDFFE_PP0P_``.

.. list-table::
   :header-rows: 1
   :widths: 12 29 29 30

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_mac_array.g_accumulate[7].g_part[0].total[1]$_DFF_P_``
       (415.1 ps)
     - ``u_mac_array.shadow[639]$_DFF_P_`` (293.3 ps)
     - ``u_mac_array.shadow[76]$_DFF_P_`` (224.3 ps)
   * - ``reg_clk``
     - ``u_regport.write_data_in[12]$_DFF_P_`` (457.0 ps)
     - ``u_regport.write_data_in[12]$_DFF_P_`` (317.3 ps)
     - ``u_regport.write_data_in[12]$_DFF_P_`` (237.0 ps)
   * - scan
     - ``u_window.entry[11].written$_DFF_P_`` (415.6 ps)
     - ``u_tap_gather.older_base[7]$_DFF_P_`` (293.6 ps)
     - ``u_mac_array.g_accumulate[9].g_part[0].total[27]$_DFF_P_``
       (224.5 ps)

In the Liberty of run 020 the ports show the timings below, counted from the
edge at the clock pin of the block. The input figures are for the worst bit of
each group, and the outputs are at the load of the SDC. The holds are large
because the clock insertion lies between the pin and the registers. A flop that
launched ``pcm_in_data`` at the moment the ``clk`` pin sees its edge would need
219.9 ps of path delay at SS to meet hold, which is why your flops should see
the clock at the block's insertion delay.

==========================================================  ========  =======  ========  =======
Inputs (ps, run 020 Liberty)                                Setup SS  Hold SS  Setup FF  Hold FF
==========================================================  ========  =======  ========  =======
``pcm_in_valid``                                            105.5     193.4    37.7      122.3
``pcm_in_data``                                             -160.3    219.9    -102.0    136.4
``pcm_out_ready``                                           -21.2     180.7    -39.6     125.1
``rst_n``                                                   -155.4    194.3    -115.3    137.2
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``     -186.0    271.8    -111.3    148.8
``reg_rst_n``                                               -196.1    237.8    -114.8    135.7
==========================================================  ========  =======  ========  =======

======================================  ====================  ====================
Outputs (ps, run 020 Liberty)           Clock to output, SS   Clock to output, FF
======================================  ====================  ====================
``pcm_in_ready``                        879.7 to 905.9        464.0 to 467.0
``pcm_out_valid``                       836.2 to 856.6        440.5 to 443.6
``pcm_out_data``                        587.2 to 620.7        305.4 to 320.0
``hop_start``, ``hop_done``             812.2 to 871.1        429.2 to 456.9
``reg_ack``                             670.3 to 673.7        336.8 to 339.4
``reg_rdata``                           635.1 to 686.1        321.1 to 340.7
======================================  ====================  ====================

Resets
------

Each clock domain has its own active-low reset, and each can be used alone
while the other domain keeps running. A reset port feeds only the first flop of
a two-flop synchronizer of plain flops, so you can drive it from any source.
The synchronizer asserts and releases the domain's reset on edges of its own
clock, so the clock must run while the port is low, and a reset with its clock
stopped has no effect. The SDC times each reset port as an input of its clock
with a 400 ps budget. If you drive a reset from a flop of that clock, the path
must meet that budget.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rule
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Clock that must run
     - ``clk``
     - ``reg_clk``
   * - Shortest low pulse
     - four ``clk`` cycles (4 ns)
     - four ``reg_clk`` cycles (20 ns at 200 MHz)
   * - Takes effect
     - at the second rising edge after the port is sampled low
     - at the second rising edge after the port is sampled low
   * - Logic runs again
     - from the third rising edge after the port is sampled high, then the
       sequencer clears C0, C1, C2 and the skip words of S in 256 cycles
     - from the third rising edge after the port is sampled high
   * - Cleared
     - ``CTRL`` (so ``ENABLE`` is 0), ``STATUS``, ``HOP_COUNT``,
       ``CLIP.COUNT``, window, overlap and output buffers, caches, pipeline
     - the register handshake
   * - Kept
     - weights, parameters, descriptors
     - everything else
   * - Access in flight
     - Completes as if there were no reset when the core served it at an
       earlier ``clk`` edge than the one at which the reset takes effect, with
       the read data of that serve, and a write to a register that the reset
       clears is then cleared. Any other access waits and is served once after
       the clear.
     - served whole or not at all, and served again if ``reg_req`` is still
       high

An access is in flight from the edge that first samples ``reg_req`` high until
``reg_ack`` rises. If you need a register such as ``CTRL`` set after a core
reset, write it again after the clear.

From the edge at which a reset takes effect, no port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - While ``rst_n`` acts
     - While ``reg_rst_n`` acts
   * - ``pcm_in_ready``
     - low, through the reset and the clear, and until ``ENABLE`` is set
     - unaffected
   * - ``pcm_out_valid``, ``hop_start``, ``hop_done``
     - low
     - unaffected
   * - ``pcm_out_data``
     - 0 after the reset
     - unaffected
   * - ``reg_ack``
     - not forced low, and rises when the access in flight completes
     - low
   * - ``reg_rdata``
     - changes only at the edge at which ``reg_ack`` rises
     - may change, and is valid only while ``reg_ack`` is high
   * - ``pcm_in_valid``, ``pcm_out_ready``
     - ignored, since no transfer completes
     - unaffected
   * - ``reg_req`` and its fields
     - a request waits until the clear ends
     - a request held across the reset is served after it

At power-up, assert both resets with both clocks running, for at least four
cycles of each clock, and release them in either order. The descriptor table
and the write staging registers have no reset, and the SRAMs start unknown, so
load the block fully after power-up.

Loading weights, descriptors and scales
---------------------------------------

Weights, descriptors and parameters (the per-channel scales and shifts) reach
the block only through the register port, and only while the engine is idle.
The register map and the field layouts are in :doc:`interface` and
:doc:`plan`.

==============  ===============  ======  ============================================
Contents        Addresses        Writes  Words
==============  ===============  ======  ============================================
descriptors     0x0100..0x013F   64      16 entries of four words
parameters      0x2000..0x217F   384     S words 0 to 191 in two halves, scales in
                                         words 0 to 127, shifts in 128 to 191
weights         0x4000..0x6FFF   12,288  1,536 rows of eight words
==============  ===============  ======  ============================================

To load the block after power-up:

1. Reset both domains as above. A core reset leaves ``CTRL.ENABLE`` at 0, so
   the engine is idle.
2. Read ``INFO`` (0x0003) if you want to check the build. It reads 0x1010 for
   16 lanes and 16 descriptor entries.
3. Write all 12,736 words in any order. Each write replaces only its own 32
   bits, and writing a word twice leaves the same result. Write the spare
   descriptor entries 14 and 15 too, with their ``VALID`` bit clear, because
   the descriptor flops hold unknown values after power-up. A request raised
   during the cache clear waits for it, so you need not poll.
4. Read ``STATUS``. ``REFUSED`` must be 0. If it is 1, a write arrived while
   the engine was not idle and was dropped, so write 1 to clear it and repeat
   the load.
5. Write 1 to ``CTRL`` to set ``ENABLE``, and start the PCM stream.

The workload run of the bench in run 020 wrote the 12,736 words as fast as the
handshake allows at a ``reg_clk`` of 5.0 ns, and ended its load at 509,560 ns
of simulated time, about 40 ns an access.

To change the network later, clear ``ENABLE``, wait until ``STATUS.IDLE`` is
1, write the new words, check ``REFUSED`` and set ``ENABLE`` again. The running
hop ends on the old values. A core reset keeps all three kinds of contents, so
no reload is needed after it.

Scan
----

Every flop except the four reset-synchronizer flops is a scan flop on one of 24
chains, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The flow
orders each clock tree's flops clock gate by clock gate, so that neighbours on
a chain share a gate, and sets the ``reg_clk`` flops inside the last chain
between two groups of ``clk`` flops. Every chain therefore ends on a ``clk``
register. Where a chain passes from one clock tree to the other, a lockup latch
(``DLLx1_ASAP7_75t_R``, transparent while its clock is low, clocked like the
flop before it) holds the data for half a cycle. The flow lists every chain
element by element in ``build/flow/scan_chains.txt``, and ``make scan-shift``
shifts patterns through every chain of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Port
     - Scan shift
     - Functional use
   * - ``scan_mode``
     - 1, which bypasses the reset synchronizers and holds the SRAM chip
       enables low
     - 0
   * - ``scan_en``
     - 1, which selects the scan inputs and opens every clock gate
     - 0
   * - ``clk``, ``reg_clk``
     - one scan clock of at most 100 MHz on both pins
     - the functional clocks
   * - ``rst_n``, ``reg_rst_n``
     - 1, since the synchronizers are bypassed and a low port drives its
       domain's reset directly
     - the functional resets
   * - ``scan_in[23:0]``
     - scan data
     - 0
   * - ``scan_out[23:0]``
     - scan data
     - the last flop of each chain, a ``clk`` register, so leave them open
       or feed a test mux
   * - other inputs
     - held at 0 in the scan shift check
     - functional

In scan shift every port has 40% of the scan period on each side, which is
4.0 ns at 100 MHz. The SDC has no capture mode, so a capture cycle with
``scan_mode`` at 1 and ``scan_en`` at 0 is not timed in any run.

Each scan flop (``SDFH``) drives the next element's scan input from its
inverting output, so every flop inverts the data once. A lockup latch passes
its data unchanged and adds no shift cycle. After as many shift cycles as the
chain has flops, ``scan_out[i]`` therefore shows the first bit shifted into
``scan_in[i]``, unchanged on a chain of an even number of flops and inverted on
an odd one.

The chains of run 020 are listed below. Refresh this table after each layout
run from ``scan_chains.txt``. Its ``chain N scan_in[N] scan_out[N] FLOPS``
lines give the flops of each chain, and every element line gives the chain,
position, kind (``flop`` or ``lockup``), instance and clock. The scan shift
check of run 020 passed on all 24 chains of the final netlist, with 320 shift
cycles for the longest chain.

==========  ==========  =======  ===========  ==============  ========================
Chains      Flops each  On clk   On reg_clk   Lockup latches  ``scan_out`` after a
(run 020)                                                     full shift
==========  ==========  =======  ===========  ==============  ========================
0 to 8      320         320      0            0               ``scan_in``
9 to 22     319         319      0            0               ``scan_in`` inverted
23          319         233      86           2               ``scan_in`` inverted
all 24      7,665       7,579    86           2
==========  ==========  =======  ===========  ==============  ========================

Chain 23 holds its elements in the order below (run 020). The positions count
the lockup latches too.

==========  ==========================  ===========
Positions   Elements                    Clock
==========  ==========================  ===========
0 to 14     15 flops                    ``clk``
15          ``scan_lockup_23_15``       ``clk``
16 to 101   86 flops                    ``reg_clk``
102         ``scan_lockup_23_102``      ``reg_clk``
103 to 320  218 flops                   ``clk``
==========  ==========================  ===========

Scan shift overwrites every flop, including the descriptor table, which has no
reset. After a scan session, reset both domains and write the descriptor table
again before you set ``ENABLE``. The weights and parameters stay in the SRAMs,
because their chip enables are held low while ``scan_mode`` is 1. That follows
from the RTL and is not covered by a test.

Power
-----

The block has one supply, VDD, and its ground, VSS. The supply pins are the
M9 straps of its top mesh, nine for each net and 1.6 um wide. They run from y =
4.311 um to 246.249 um (VDD) and 246.720 um (VSS). Connect every strap from the
layer above (V9 and the kit's Pad layer), since the LEF blocks M9 around them.
The IR analysis below assumes an ideal supply at all 18 straps.

================  =====================================================
Net (run 020)     M9 strap left edges, x (um)
================  =====================================================
VDD               10.72, 32.32, 53.92, 75.52, 97.12, 118.72, 140.32,
                  161.92, 183.52
VSS               7.52, 29.12, 50.72, 72.32, 93.92, 115.52, 137.12,
                  158.72, 180.32
================  =====================================================

The grid is built by ``flow/power_grid.tcl``.

=========  ==============================================  =========  ==========
Layer      Use                                             Width      Pitch of
                                                                      each net
=========  ==============================================  =========  ==========
M1, M2     rails along every cell row                      0.018 um   0.54 um
M5         vertical straps, also joined to the SRAMs'      0.120 um   5.4 um
           M4 supply pins under them
M6         horizontal straps                               0.288 um   5.4 um
M7         vertical straps                                 0.544 um   10.8 um
M8         horizontal top mesh                             1.6 um     21.6 um
M9         vertical top mesh and supply pins               1.6 um     21.6 um
=========  ==============================================  =========  ==========

The sign-off run of run 020 found the figures below, with the workload's
activity at TT and a supply of 0.70 V.

=====================================  ===================================
Item (run 020)                         Result
=====================================  ===================================
static IR drop, VDD                    0.998% (6.98 mV), worst at C1
static IR drop, VSS                    1.095% (7.67 mV), worst at C1
block limit                            3% on each rail
power, workload at TT                  104.5 mW
of it in the SRAMs                     94.4 mW
of it in the clock network             3.12 mW
leakage                                1.34 mW
standard-cell leakage at TT            46.7 uW (``make vt-leakage``)
=====================================  ===================================

The 3% limit is the share of the block in the IR budget of the chip. The drop
in the chip grid above the block adds to it, so keep that drop within what is
left of the chip budget. The workload streams hops back to back, so its power
is that of a busy engine. In the product a hop arrives every 1 ms and keeps the
engine busy for at most 3,091 cycles of it (run 020), so leakage sets the
average power.
No run has measured that average.

What in the views is an estimate
--------------------------------

- Paths through the SRAMs. The kit gives the SRAMs a timing view at the
  typical corner only, so the SS and FF timing of the internal paths
  through them uses that view with a 10% derate. Every port has a flop
  behind it, so the port timings in the Liberty do not pass through an SRAM.
- SRAM layout. The GDS holds no layout for the SRAMs, and DRC and LVS took
  their LEF pins in place of a layout.
- Power and IR drop. The SRAMs' power is only what their Liberty and the
  stated 9 mW for each 256x256 and 3 mW for each 256x64 macro give. The
  activity comes from a simulation without cell delays, so glitch power is
  left out.
- Parasitics. One set of RC rules serves every corner, so the three SPEF
  files are the same and the wires have no corner of their own.
- DRC. The rule deck of run 020 ran on 110 of the die's 546 windows, and
  58,137 markers in 15 rules that stock blocks also break were not judged.
- LVS. The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- Liberty. The timing model is written by the tool from the final database
  and is not compared with the netlist by any run.
- Equivalence. The final netlist was proved equal to the synthesized one, and
  its registers to the RTL, with ``scan_en`` and ``scan_mode`` at 0 only. The
  scan paths are covered by the scan shift check alone.

Release 1.1
-----------

Release 1.1 adds one register, CLIP at 0x0004, which counts the output
samples that the overlap-add saturated (see :doc:`interface`). Read
``INFO.REVISION`` first: it is 1 in release 1.1 and 0 in release 1.0, where
0x0004 reads zero. Take the difference of two CLIP reads modulo 65,536 to get
the samples clipped between them. Release 1.1 also changes two behaviours of
release 1.0: a ``RESIDUAL`` layer takes its own taps as residual input in
every table, and an access in flight under a core reset has the one outcome
that :doc:`interface` gives under "Resets". ``make handoff`` gathers release
1.1's views in ``build/handoff/``, with the same files and names as release
1.0's folder.
