.. ===========================================================================
.. r39_top_groute_repair.rst: top strip capacity and repair at global route
.. ===========================================================================

=====================================
R39 Top global route and its repair
=====================================

1. Runs
=======

Three runs of the top in frozen copies of the repository, at the top's four
threads:

* G1: R35 run E's clock-tree database and slice views (early views of R33's
  slice), global routing alone with M6 and M7 derated by 0.1 in place of 0.2.
* T1: the flow from synthesis to global routing on early views of R38's tree
  B2 (``SLICE_VIEWS_FROM = cts``), with G1's derating and a repair after
  global routing.
* T2: T1 from placement on, with repair cells kept off the slices
  (section 4).

No run was routed in detail.

2. Strip capacity
=================

In run E all but 180 of the 1,279 gcells of overflow were horizontal, one
track over capacity each, in the south strip around the two tables, where
only M6 runs east-west over the SRAMs. With M6 and M7 derated by 0.1 the
router found room for them:

====== ============ ====================================== ==========
Run    Overflow     Where                                  Time (min)
====== ============ ====================================== ==========
E      1,279        x = 275 to 325 um (593), group table   about 30
                    (325), over slice 3 (180)
G1     291          one scan net over slice 3 (180), the
                    tables (38)                            20.6
====== ============ ====================================== ==========

The 180 gcells over slice 3 are one net: the scan link from a north clamp
copy (``u_clamp_north3.g_copy[44]``) down to the south strip, which the
router laid on a column with no capacity below M7. The detailed router can
take it on M7.

3. Repair after global routing
==============================

The top had no repair after global routing, because with the router's own
parasitics every repair move rerouted incrementally and recounted the whole
grid's overflow (25 minutes on the first nets, R30). The stage now writes
the routes' parasitics to a SPEF, reads it over placement estimates,
repairs, legalises and routes again from scratch (T1):

============================== =========== =========== =========== ==========
T1                             Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
============================== =========== =========== =========== ==========
routed                         -491.3      -64.1       -126.1      1,529
repaired, before routing       -293.7      -10.2       +10.0       26
routed again                   -870.4      -68.4       -91.6       513
============================== =========== =========== =========== ==========

The second route undid the repair. Its worst paths end at slice 3's fabric
transmit and scan outputs through the north clamps, and its worst slews sit
on repair buffers that the legaliser had put in the south strip although
every pin of their nets is in the north one: ``rebuffer39219`` at y = 59.9
um between two north clamp copies at y = 167.4 um, and ``wire39112`` (1,477
ps of slew) on the enable from ``u_clamp_north3.g_copy[32]``. Repair lays
buffers along a net's Steiner tree, over the slice, and the legaliser drops
each into the nearer strip. The placement stage's own comment already noted
buffers up to 54 um from a strip.

4. Repair cells off the slices
==============================

``flow/top/strips.tcl`` moves each unfixed cell that lies over a slice to
the strip edge on the side of its connections' mean, before each
legalisation that follows a repair (placement, clock tree and global
routing). T2 runs with it; its placement is ``img/r39_top_placed_t2.png``.

============================== =========== =========== =========== ==========
T2                             Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
============================== =========== =========== =========== ==========
routed                         -625.4      -64.8       -99.5       1,496
repaired, before routing       -257.8      -4.3        +10.0       21
routed again                   -817.0      -53.3       -97.7       542
============================== =========== =========== =========== ==========

The move took 69 cells off the slices after the routing stage's repair (7
and 4 at placement, 1 at the tree), and the second route undid the repair
all the same. Its worst paths again end at ``scan_out_slice3`` and
``ftx3_crc``, and its worst slews are on the scan inputs of slice 3's north
clamp copies (1,885 ps at ``u_clamp_north3.g_copy[47]``). Their drivers are
buffers in the south strip (``wire25908`` at y = 42.7 um, from placement,
and ``rebuffer39170`` and ``wire39051`` at y = 59.9 um): these nets are
scan links that really run from the south strip to the north one, since
each chain takes the flops of its quarter of the die south to north on its
west half and back on its east half. No buffer can stand over a slice or in
the single-site rows between slices, so each such link crosses slice 3
unbuffered, and the router lays most of it below M7 (M2 to M6 guides, one
or two on M7), where the slice's abstract leaves no room, which gives the
180 gcells of overflow in one column at x = 750 um. The paths to the
outputs were not traced further.

5. Open
=======

* The links between the strips (scan chain turns, clamp enables to the south
  clamps) must cross the slices on M7 or be stitched so that none crosses;
  the scan stitching orders each chain by position only.
* The second route's parasitics, not the repair's placement estimates,
  decide the north outputs; the repair must therefore run on the routed
  parasitics of those nets or be repeated after the second route.
* No run was routed in detail, and the top's tree and placement are those of
  R35's run E with early slice views.
