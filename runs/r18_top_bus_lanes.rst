.. ===========================================================================
.. r18_top_bus_lanes.rst: top ports and bus lanes, global routing
.. ===========================================================================

=====================================
R18 Top ports and bus lanes
=====================================

1. Cause
========

The global routes of R15 overflowed within 16 um of the slices' south and
north edges. A routing pass with no congestion rounds on the placement of
R13 gave 374,548 of overflow, and the congestion report names the nets in
the worst tiles.

* North. The ports of ``ftx*`` and the slice chains were spread evenly over
  each slice by the pin placer, while the slice pins cluster over the lane
  channels. A clamp at x = 585.8 um drove its output buffer at x = 459.1 um,
  so the 3.2 um clamp strip carried runs of up to 130 um sideways.
* South. Each half register of the broadcast drives the same bit in two
  slices, 212.5 um apart. With the slice pins as the ends, every one of these
  runs lay along the slices' edge, and the router pushed them into the slice
  band, where the top has no horizontal layer (tiles with capacity 0 from
  y = 64 to 76 um). The half registers and their repair buffers had been
  pulled to the top rows of the strip with the pins.

2. Fix
======

Three changes went into the flow, each judged by a global route with no
congestion rounds on the new placement.

* ``flow/top/pins.tcl`` places every north port exactly over the slice pin
  that it serves, found through the port's net and, under slices 2 and 3,
  through its clamp.
* ``flow/top/place.tcl`` adds a bus lane to each net that feeds two or more
  slices: a BUFx4f under each slice pin, with the buffers of successive nets
  one row lower, over 48 rows (13 um). The lanes are inserted after global
  placement, which diverged (GPL-0307) with the buffers held in place.
* The register, inverter and repair buffers that drive a lane are moved down
  to its row. Setup repair at every stage skips buffer removal, which would
  undo the lanes.

The initial overflow by layer is given below, first on the placement of R13,
then with the ports and lanes, then with the drivers moved as well.

====== ============ ============== ===============
Layer  R13 place    Ports, lanes   Drivers moved
====== ============ ============== ===============
M2     110,033      22,317         9,637
M3     4,902        1,462          1,094
M4     178,412      25,304         18,634
M5     6,549        25             6
M6     74,651       4,311          2,753
Total  374,548      53,419         32,124
====== ============ ============== ===============

The north strip has no tile over capacity after the change. The overflow
left lies in the top rows of the strip (y = 60 to 64 um, 6,241, most of it
under slices 2 and 3) and between the table SRAMs of egress and ingress
(y = 28 to 44 um, about 11,700), and 928 tiles inside the slice band.

3. Clock trees
==============

``make top-groute`` on commit 0a4e525 (and 9b74a2c for the routing rerun) with the stages' barred cells applied
from placement on. The placement stage had read no dont-use list, so its
repair used the HB delay cells as wire buffers (up to 224 ps a stage on the
reset's fan-out). The clock tree stage gave the figures below.

============================== ================= =================
Figure                         R13               This run
============================== ================= =================
Slice clock pins (ps)          333.5 to 334.9    320.5 to 322.1
Top register arrivals (ps)     340.7 to 925.4    307.1 to 721.2
Hold buffers                   14,038            12,255
WNS / TNS at SS (ps)           -208.5 / -20,224  -324.3 / -7,808
Worst hold slack (ps)          +9.4              +9.0
============================== ================= =================

The slices' timing views now come from the routed slice with extracted
parasitics, and the top's chain adds no delay stage (slices' registers at
604.6 ps against the top's latest at 654.1 ps before repair). The worst
setup paths run from the clamp enable copies of slice 3, clocked at 689 ps,
through 200 um of enable wire to ``ftx3_crc`` and ``ftx3_header``.

4. Global routing
=================

The clock roots lost their double-spacing rule before routing, since with
overflow left the router drops such a rule from one net at a time and runs
all its rounds again (over 20 minutes a net in the stopped first attempt of
this run). The overflow after each five rounds is given below, at about
two and a half minutes a round.

========== ======= =========
Rounds     Tiles   Overflow
========== ======= =========
0          \-      32,124
5          13,897  23,083
10         11,359  20,302
15         \-      16,658
========== ======= =========

After 15 rounds the overflow is M4 7,715, M6 4,056, M2 3,718, M3 1,004,
M5 138 and M7 27. It is spread evenly over the height of the south strip,
about 1,000 a 4 um band, one or two tracks in about one tile in twenty, so
the strip's horizontal layers are full rather than blocked in one place.
The vertical overflow left at the slices' edges (about 330 tiles) lies in
the tiles that straddle the edge, which the abstract's obstruction leaves
without vertical capacity; the detailed router reaches the pins there from
outside the slice.

The first attempt at this stage then stalled in ``repair_design`` on the
global-route parasitics: after 25 minutes it had not passed its first
progress line, and a stack sample showed each new repeater rerouting
incrementally and recounting the overflow of the whole grid
(``FastRouteCore::check2DEdgesUsage`` under ``updateDirtyRoutes``). The
stage now writes its database straight after routing and repairs nothing,
and the routing was run again with the same 15 rounds.

5. Timing at global routing
===========================

With the global-route parasitics and no repair at this stage, the figures
are WNS -654.7 ps, TNS -159,571 ps and hold -193.7 ps. The worst setup
endpoints are ``ftx3_crc`` behind the clamp enable copies of slice 3, and
3,949 report lines hold slew and capacitance misses. The worst slews are at
four lane buffers of one shared net (5.5 ns) and at the D pins of the clamp
enable copies over slice 2 (1.6 ns), both on nets whose routes grew well
past their placement estimate. Both are left to a post-route ECO.

6. Open
=======

The south strip's horizontal layers are full, so the detailed router starts
from 16,658 of overflow. Timing was not repaired after the clock trees, and
the clock-gating and clamp-enable paths stay open.
