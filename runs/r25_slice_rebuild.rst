.. ===========================================================================
.. r25_slice_rebuild.rst: slice rebuilt with register names and input budget
.. ===========================================================================

=====================================
R25 and R26 Slice rebuild
=====================================

1. Runs
=======

Both runs take the slice from synthesis to GDS with eight threads. R25
(commit 1cfa511) is the first full run with the synthesis step of R19, which
maps the queue arrays to flops so that they keep their register names. R26
(commit 161368d) differs only in the SDC: the south inputs have a minimum
input delay of 50 ps in place of 0, so that the top, and not the slice,
pads their hold paths.

2. Cause
========

In R16 the router left 16,799 violations, 14,126 of them in the 8.6 um south
band under the bank row, and 9,606 in its first 25 um. The band's cells were
at 64 to 79% of its area, and hold buffers made up a third of them. Hold
repair after the clock tree puts a chain on every path shorter than the
clock's OCV and margins, and the chains of R25 were counted by source after
the tree as below.

=============== ============ ============ ==================================
Chain source    R25 chains   R26 chains   Endpoints
=============== ============ ============ ==================================
Input port      563          60           ingress registers (``D``)
Register        943          943          scan inputs and ingress ``D``
Other cell      611          55           gates and buffers on input paths
=============== ============ ============ ==================================

Moving the input registers' clocks 35 ps ahead of the mean by their own
buffers was tried first on the tree of R25 and gave no fewer hold buffers
(3,611 against 3,515), so it was not kept. The flop-to-flop chains come
from short scan paths, not from skew: the capture clock is a median 8 ps
after the launch clock.

3. Result
=========

The figures of both runs are given below, with R16's for comparison.

============================== ========== ========== ==========
Figure                         R16        R25        R26
============================== ========== ========== ==========
Hold buffers after the tree    4,056      3,672      1,862
Clock tree WNS (ps)            -21.9      -22.7      +9.9
Global route WNS (ps)          -16.7      +10.1      +5.0
Router violations, iteration 0 \-         18,603     12,134
Router violations, kept        16,799     4,108      2,092
Of them in the south band      14,126     2,819      640
============================== ========== ========== ==========

R25's placement and R26's are the same (53.8% utilization over the core
less the macros, WNS -12.0 ps at SS), because the minimum input delay plays
no part before hold repair.

4. Sign-off
===========

The whole run of R26 (``signoff run signoff/mcr_slice.toml --record -j 6``,
27 minutes beside the top's detailed router) passed 19 checks, rtl among
them (128 of 15,916 points rest on random cycles), and failed only on rtl's
stale pending row, which is removed. The open checks and their figures are
given below.

============ =================================================================
Check        Figure
============ =================================================================
routing      2,092 router violations, end-of-line keep-outs on M2 to M4 first
drc          129 markers beyond a stock block's, on M4 to V5
lvs          110 shorts (R17: 343)
slack        setup -87.3 ps on 46 endpoints (R17: -229.7 ps on 464), hold
             -11.3 ps at FF on 11 scan inputs; in shift, hold -39.0 ps on 565
             broadcast inputs, whose shift SDC still had -min 0
clocks       clock slew 73.0 ps at TT on one register (limit 60); the port
             registers are within 50 ps of the mean (R17: 78 ps)
electrical   397 pins over the 320 ps slew limit at SS, worst 590 ps
ir           VDD 0.82%, VSS 0.71% (limit 0.4%)
============ =================================================================

The shift SDC now gives the south inputs the same 50 ps, and
``signoff/mcr_slice.toml`` lists the shift budgets by port group, since a
named entry after ``"*"`` may only tighten it. The slice's detailed routing
now runs iterations 0 to 6 (R28).
