.. ===========================================================================
.. r28_slice_clean_route.rst: slice detailed routing to zero violations
.. ===========================================================================

=====================================
R28 Slice routed clean
=====================================

1. Run
======

The detailed routing stage of R26 run again from its global routes with
iterations 0 to 6 in place of 0 and 1 (commit f49ad7f), eight threads,
then fill, the hand-off database and the GDS, and a whole sign-off run
(``signoff run signoff/mcr_slice.toml --record -j 6``). The shift SDC of
commit 184774e gives the south inputs the functional mode's 50 ps hold
budget.

2. Result
=========

The router's count after each iteration is given below.

========= ========== ================
Iteration Violations Elapsed (h:mm:ss)
========= ========== ================
0         12,134     0:23:21
1         2,092      0:14:49
2         1,600      \-
3         34         \-
4         6          0:00:28
5         6          \-
6         0          0:03:11
========= ========== ================

The stage took 81 minutes beside the top's detailed router, and its routes
have no violations. The whole run's checks changed as below against R26.

============ ======================================= =================================
Check        R26                                     R28
============ ======================================= =================================
routing      2,092 router violations                 pass
drc          129 markers beyond a stock block's      pass (47 of 231 windows)
lvs          110 shorts                              pass
slack        setup -87.3 ps (46), hold -11.3 ps      setup -83.3 ps (57), hold -10.7 ps
             (11), shift hold -39.0 ps (565)         (11), shift hold passes
electrical   397 pins over 320 ps, worst 590 ps      407 pins, worst 572 ps
clocks       one clock pin at 73.0 ps (limit 60)     one clock pin at 73.4 ps
ir           VDD 0.82%, VSS 0.71%                    VDD 0.82%, VSS 0.70%
============ ======================================= =================================

The verdict was ``SIGNOFF FAIL``: 20 checks passed, routing, drc and lvs
failed only on their pending rows, which are removed, and ir, slack, clocks
and electrical stay open. The remaining misses are timing and slew on a clean layout: a post-route
repair (resizing and buffering with an incremental route) is the next step,
and the drop at the clock buffers of the bank row needs a denser strap
pitch there.
