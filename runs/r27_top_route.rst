.. ===========================================================================
.. r27_top_route.rst: top rebuilt on the new slice and floorplan
.. ===========================================================================

=====================================
R27 Top rebuilt to GDS
=====================================

1. Run
======

The top from synthesis to GDS (commit 161368d) with four threads, and twelve
for detailed routing. It has the group table block and the placement
density of R24, a tie cell for each load, and the slice's timing model from
the clock tree of R26, in which the south inputs are held 50 ps past the
mean by the top. The slice abstract is the routed slice's (the pins are the
same in every slice run, R16's database was used), and the GDS holds the
routed slice of R26.

2. Result
=========

The figures of each stage are given below against R18 and R20, which had
the old floorplan and the slice of R16.

============================== ============== ==============
Figure                         R18, R20       R27
============================== ============== ==============
Placement WNS (ps)             -81.3          -135.7
Placement TNS (ps)             -1,762         -528
Clock trees WNS (ps)           -324.3         -352.5
Clock trees TNS (ps)           -7,808         -5,128
Clock trees hold (ps)          +9.0           -64.8
Hold buffers at the trees      12,255         13,915
Global route overflow          16,658         6,119
Global route WNS (ps)          -654.7         -562.7
Global route TNS (ps)          -159,571       -80,119
Global route hold (ps)         -193.7         -158.8
Router violations, iteration 0 50,763         23,782
Router violations, kept        12,561         4,114
Wire (um)                      1,453,621      1,449,937
============================== ============== ==============

Of the kept violations, 1,546 lie at x = 100 to 200 um, around the port
table and the west end of the egress, and 729 at x = 400 to 500 um; 276 lie
over the slice band. End-of-line keep-outs (1,288) and shorts (881) lead.
The router took 32 and 47 minutes for its two iterations, at a peak of
22.4 GB, beside the slice's router.

Hold repair after the trees left -64.8 ps on scan inputs between egress and
credit-lane registers, whose clocks the top's tree puts 226 to 779 ps after
the pin. The worst setup path at global routing is the clock-gating check
from ``frx_valid`` (-562.7 ps); the egress's port table reads follow
(-405.6 ps). Timing is not repaired after global routing.

The layout picture is ``runs/img/r27_top_routed.png``.

3. Fault found later
====================

The slice abstract came from R16's database, which is 100.71 um tall. The
slice of R25 to R28 is one row taller (100.98 um), because the register-name
step of R19 added 302 cells and the floorplan adds rows as the area needs.
So the top was laid out for a slice 0.27 um shorter than the one that its
GDS holds (R29 shows it as 136 opens at slice 2's ``ftx_data`` pins and 592
differences between the LEFs). The flow itself takes the abstract from the
routed slice (``flow/top.mk``); only this run overrode it, and the top must
be laid out again on the current slice.
