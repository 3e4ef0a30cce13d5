.. ===========================================================================
.. r23_top_group_table.rst: group table block and placement density, top
.. ===========================================================================

=====================================
R23 and R24 Top group table block
=====================================

1. Runs
=======

Both runs start from the top's synthesis of R18 and the slice views of the
routed slice of R16, with four threads, and stop after global routing. R23
(commit 60044fb, first change only) places the four group table SRAMs as one
block, both facing pairs side by side, with its east edge 20 um west of the
clock root. R24 (commit 60044fb) adds a global placement density of 0.25 in
place of 0.35.

2. Cause
========

In R18 the group table stood as one pair on each side of the clock root, and
the ingress spread over both sides of the east pair. The SRAMs block M1 to M4,
so over their columns only M6 runs east to west. The congestion report of R18
after its last round puts 9,860 of the south strip's 15,088 horizontal
overflow at x = 440 to 480 um, on the east pair's two columns (capacity 7
against 23 to 26 elsewhere), and names ``east_bc_data`` and
``u_ingress.in_data`` there.

3. Result
=========

The overflow after the fifth and the last round is given below, with the
part in the south strip by place.

======================= ========== ========== ==========
Figure                  R18        R23        R24
======================= ========== ========== ==========
After 5 rounds          23,083     28,141     10,131
After 10 rounds         20,302     stopped    8,577
After 15 rounds         16,658     stopped    4,496
Strip, x = 360 to 480   12,620     5,986      417
Strip, x = 160 to 200   2          17,269     0
Strip, x = 80 to 160    3,168      513        4,244
======================= ========== ========== ==========

The block cleared the centre in R23, but the egress packed into bands at
x = 160 to 200 um, whose own wires overflowed there (synthesized and repair
nets of ``u_egress``). The run was stopped after five rounds. At a density of
0.25 (R24) the strip's cells spread evenly, and the final overflow fell to a
quarter of R18's. What remains lies over the port table's east pair
(x = 104 to 128 um, capacity 7), which the egress and the broadcast to slice
0 cross in the same way.

The timing after each stage is listed below (SS, no repair at global
routing).

============================ ========== ========== ==========
Figure                       R18        R23        R24
============================ ========== ========== ==========
Placement WNS (ps)           -81.3      -347.4     -59.6
Clock trees WNS (ps)         -324.3     -278.1     -343.6
Clock trees TNS (ps)         -7,808     -3,462     -7,677
Global route WNS (ps)        -654.7     \-         -895.6
Global route TNS (ps)        -159,571   \-         -54,971
Global route hold (ps)       -193.7     \-         -221.1
============================ ========== ========== ==========

The worst paths at global routing in R24 run through the clamp strip of
slice 3 to ``ftx3_crc`` and ``scan_out_slice3``. The worst slew is 3.1 ns on
the input of four lane buffers, which a single ``TIELO`` drove over 680 um: a
constant slice input, which synthesis gives one tie cell. The clamp enables
of slice 3 follow at 1.3 ns.

4. Fix taken
============

Both changes are kept. Placement now gives each load of a tie cell a tie
cell of its own (``flow/top/place.tcl``), first used in R27. The port table
stays where it is.
