.. ===========================================================================
.. r44_leaf_trim_release_run.rst: top leaves trimmed, clean-checkout run
.. ===========================================================================

===========================================================================
R44 Top leaves trimmed to the target, make signoff from a clean checkout
===========================================================================

1. Runs
=======

* t11 to t13: the top's clock-tree stage (``flow/top/cts.tcl``) on the
  placement of run AC in a folder outside the flow, six threads, with three
  versions of the leaf trimming (section 2).
* AD and AE: ``make -k -j 4 signoff`` from a clean clone of 3e827d0 into an
  empty build folder, the slice (AD) and the top on AD's views (AE), with
  both sign-off runs, the project's own checks, their bad-input cases and
  the hand-off views (sections 3 to 6).
* t14: the slice from RTL with the release index pre-decoded, outside the
  flow, four threads (section 7).

2. Top leaves trimmed to the target (t11 to t13)
================================================

After the tree and the delay chains of ``flow/top/cts.tcl``, AC's clock-tree
stage put the top's registers at 527.2 to 705.7 ps from the edge at SS on
placement estimates (9,882 registers of the ``clk`` tree, mean 571.1 ps),
with 255 more than 50 ps from the mean. Grouped by the buffer that drives
them, 65 of 485 leaves came more than 25 ps after the target of 567.3 ps and
13 more than 25 ps before it. The latest were these:

=================================  =========  ==========  ==============
Leaf (AC, clock-tree stage)        Registers  Mean (ps)   Cause
=================================  =========  ==========  ==============
``clkbuf_leaf_1_clk_regs``         16         704.4       one BUFx12f stage over 140 um
``clkbuf_far_0``                   8          687.3       far leaf of the credit lanes
``clkbuf_leaf_2_clk_regs``         24         670.2       long stage to ``u_cfg_west``
``clkbuf_leaf_33_clk_regs``        28         645.4       east end, 250 um from the root
=================================  =========  ==========  ==============

The stage now moves every leaf whose registers' mean lies more than 15 ps
from the target. A late leaf is fed from the latest net above it in its own
branch (never above its clock gate) that leaves room for BUFx12f repeaters
at most 60 um apart, placed from that net's driver towards the leaf. An
early leaf gets a chain of BUFx2 at its input. The chains are sized from a
first guess and sized again twice.

Three versions were run on the same placement:

* t11 used BUFx12f for the early chains as well. Their larger input loaded
  the gated branches' shared nets, and every leaf on such a net came 30 to
  50 ps later, so most trimmed leaves ended 30 to 90 ps after the target.
* t12 used BUFx2 for the early chains and legalized the tree before the
  first reading, but still read each leaf right after the leaf before it was
  moved. A net whose loads change loses its estimated wire until the next
  estimate, so the leaves still on it read 40 to 50 ps early and were
  delayed by as much: ``clkbuf_leaf_22_u_egress.tm_clk`` read 549.8 ps and
  came to 624.6 ps with one stage, against 611.2 ps untouched.
* t13 reads every leaf before any is moved, and each resizing round reads
  every chain before it changes one. This is the version in the flow
  (3e827d0).

The figures are the clock-tree stage's own (``reports/8_cts.txt`` and
``8_cts_trim.txt``), at SS on placement estimates, the arrivals over the
9,882 registers of the ``clk`` tree:

==================================  ==========  ==========
Clock-tree stage on AC's placement  AC          t13
==================================  ==========  ==========
earliest register (ps)              527.2       544.2
latest register (ps)                705.7       658.0
registers over 50 ps from mean      255         59
registers over 30 ps from mean      1,200       595
leaves moved                        \-          120
clock buffers                       632         852
setup after repair (ps)             -152.2      -151.0
hold after repair (ps)              -99.7       +8.9
hold buffers                        14,429      13,019
==================================  ==========  ==========

AC's hold repair stopped at -100.4 ps on the scan input of
``u_cfg_west.response_data[11]``, a register on the late leaf of the first
table (RSZ-0064). With the leaf moved, hold repair met its margin.

The latest registers left are ``u_egress.tm_bitmap`` on
``clkbuf_leaf_6_u_egress.tm_clk``, whose 28 registers spread over 76 um, so
that moving the leaf changes its mean but not its spread. The latest trimmed
leaves end 15 to 47 ps after the target, where the repeaters that their
distance needs already take more than the delay to be removed.

7. The slice's release index pre-decoded (t14)
==============================================

The slice's worst path in AB runs from ``u_ingress.release_valid`` through
the 256-way decode of ``release_index`` to the 1,024 remaining-count
registers (-77.8 ps, R43). In t14 the index was registered as two one-hot
parts beside the counts, the group of 32 buffers with the valid folded in and
the buffer within the group, so that each count sees one AND of two
registers. The bench passed (all 12 slice runs, 100% of lines and branches).
The slice was built from RTL to GDS outside the flow at four threads:

===========================================  =========  =========
Slice, SS                                    AB         t14
===========================================  =========  =========
registers                                    4,702      4,734
register clock arrival at the tree (ps)      290.5 to   275.5 to
                                             375.2      359.1
worst from ``release_*`` at global route     -91.8      -37.5
worst from ``bank0_write_index`` there       +30.4      -524.9
worst from ``beat_cards`` there              +18.2      -114.7
after the ECO round, routed and extracted    -77.8      -210.6
hold after the ECO round                     -3.6       -31.2
slew pins after the ECO round                70         148
===========================================  =========  =========

The release class moved from the counts to the OR of the last-copy terms
(``buffer_freed``, -37.5 ps at global route), but the new placement put the
other writer of the counts behind poorly buffered nets: the copy count of a
new cell (``beat_cards`` through its population count) reaches 256 counts
through a BUFx2 driving 26.3 fF in 278.4 ps, and the ECO round ended at
-210.6 ps on that path. The slice's mutants check on t14 drew 20 control
mutants, of which 11 were caught (70% needed), since most of the new draw
sits on buffers 124 and above, which the queues never reach (DR-18). Two
directed tests (``buffer_release`` and ``buffer_reuse``) catch the two
reachable control survivors of that draw and raise it to 13 of 20; the other
seven are unreachable from the ports. The RTL change is not made. The tests
are kept, since each drives buffer counts that no earlier test reached.
