.. ===========================================================================
.. r20_top_droute.rst: top detailed routing and GDS, first full pass
.. ===========================================================================

=====================================
R20 Top detailed routing and GDS
=====================================

1. Run
======

``make NUM_CORES=12 top-gds`` on the global routes of R18 (commit 9b74a2c),
twelve threads for the detailed router. Signals on M2 to M7, iterations 0
and 1 only, then fillers of every Vt, the hand-off database, DEF and netlist,
and the GDS from the flow's KLayout merge with the slice's GDS of R16.

2. Result
=========

The router's counts at the end of each iteration are given below.

========== ============ =========== ===========
Iteration  Violations   Elapsed     Peak memory
========== ============ =========== ===========
0          50,763       38.6 min    21.9 GB
1          12,561       37.8 min    22.7 GB
========== ============ =========== ===========

The kept routes have 12,561 violations, 1,453,621 um of wire and 875,917
vias, nearly all of the wire on M2 to M4 and M6, the layers of the south
strip. The types and layers after iteration 0 are listed below, from the
router's own table.

::

   Viol/Layer     M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   CutSpcTbl       0     0     0   799     0  2124     0  1896     0   263     0
   EOL           939     0   432     0   628     0   300     0   214     0   119
   Metal Spacing 697     0  1732     0  1684     0   647     0   764     0   146
   Recheck      2433     0  2312     0  1313     0   499     0   227     0    21
   Short        2867   134  1597    42  3040    95  2224   359  3379    56   126
   eolKeepOut   4548     0  1528     0  2124     0  5046     0  2907     0   435

After iteration 1 the table reads as follows.

::

   Viol/Layer     M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   CutSpcTbl       0     0     0   197     0   183     0   576     0   205     0
   EOL           225     0   129     0   249     0   135     0    95     0    35
   Metal Spacing 145     0   825     0   430     0   119     0   301     0    46
   Recheck       205     0   179     0    20     0     0     0     4     0     0
   Short         380    24   239     7   477     8   137    18  2733     5    23
   eolKeepOut    885     0   446     0   872     0   662     0  1208     0   120

Counted by place in the router's marker file, 8,874 of the 12,561 lie between
x = 400 and 500 um, around the ingress and its four table SRAMs at the centre
of the south strip, where the packet processor's 512-bit input, the ingress
slot buffers, the centre broadcast register and the fan-out to both halves
meet. Only 670 lie over the slice band (y above 60 um), so the ports over
the slice pins and the bus lanes of R18 left the slices' edges routable. The
M6 shorts (2,733) name synthesized and repair nets, ``east_bc_data`` and
``u_ingress.in_data``.

3. Stops
========

The first pass through the stage finished both iterations and wrote the
unfilled database, then stopped at ``check_placement`` after fill on a
vector range error (row 619 of 244), which the rows deleted over the slice
band cause. Fill is now a stage of its own (``flow/top/fill.tcl``) without
that check, and the routed database was kept: the routing commands are
unchanged, and the fill stage ran on it.

4. Next
=======

The centre of the south strip needs more room or fewer wires: the ingress
SRAMs further apart, the centre register's fan-out split by half before it
leaves the centre, or the packet processor's pins spread wider. Timing was
not repaired after the clock trees and is judged in the whole sign-off run
(R21).
