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

3. make signoff from a clean checkout (AD and AE)
=================================================

``flow/signoff.mk`` was changed for this run (4cb6d9f) so that ``make -k -j 4
signoff`` runs its parts side by side. The netlist simulations and the UPF
check wait only for the final netlists and run beside the top's sign-off,
the checks that read the sign-off runs wait for them, and the bad-input cases
follow the netlist checks, with which they share compiled benches. Each own
check runs in a make process of its own, one target at a time. The run was
started from a clone of 3e827d0 into an empty build folder, at the flow's
pinned thread counts (slice eight, top six and twelve for detailed routing
and the ECO rounds, sign-off eight at the slice and ten at the top).

The run's milestones, from ``make.log``, the stage tables and GNU time:

=====================================  ==========  ==========  ===========
Part                                   From        To          Peak memory
=====================================  ==========  ==========  ===========
slice, RTL to GDS (AD)                 09:02       09:49       14.4 GB
slice sign-off, beside the top         09:49       09:57       \-
top, views to GDS (AE)                 09:49       11:37       24.4 GB
top sign-off, with the netlist checks  11:37       12:37       \-
make signoff, whole                    09:02       12:37       25.0 GB
layout checks and boundary, by hand    12:45       12:56       \-
=====================================  ==========  ==========  ===========

The whole make took 3 h 35 min 30 s against 4 h 25 min for the parts of R43
run one after another. It stopped short, however. The command exits with an
error unless the level is signed off, and the checks that read the top's
sign-off run (flat timing, insertion, utilization, the clamp strip's drop)
and the boundary comparison depended on that target, so ``make -k`` left
them out. They were run by hand on the run's own folder afterwards (section
6), and ``flow/signoff.mk`` now counts a sign-off run as done once its report
exists, with the verdicts checked at the end (7928e79). With those parts on
the critical path (677 s for the checks, the boundary comparison beside them)
the run would take about 3 h 47 min.

The slice's stages repeated AB's exactly (the same RTL, scripts and thread
count): the same routes, the same ECO figures and the same sign-off result,
except that the lock check is not applicable in a clone that has no locked
limits beside it, so AD counts 24 checks passed against AB's 25.

4. The top with trimmed leaves (AE)
===================================

The top's clock-tree stage repeated t13 (section 2) on its own placement.
The stages after it read as follows (``reports/9_groute.txt``,
``reports/10_eco.txt`` and ``eco2/reports/10_eco.txt``):

====================================  =========  =========  =========  =========
Top, SS and FF                        AC         AC         AE         AE
                                      WNS (ps)   hold (ps)  WNS (ps)   hold (ps)
====================================  =========  =========  =========  =========
global route, after its second route  -150.7     -40.8      -129.4     -76.9
detailed route, violations            17         \-         0          \-
ECO round 1, routed and extracted     -57.0      -14.5      -85.3      -12.6
ECO round 2, routes read again        -40.3      -16.3      -107.1     -12.6
ECO round 2, routed and extracted     -30.8      -1.2       -124.2     +3.5
====================================  =========  =========  =========  =========

As in AC, the second round reads the first round's routes some 20 ps worse
than the first round's own closing extraction, and here it ended 38.9 ps
worse on setup while it closed hold, so the flow's rule of keeping the second
round is not always the better choice. The sign-off of AE reads the final
database after the second round.

5. Sign-off of AE
=================

``signoff run signoff/mcr_top.toml`` gave SIGNOFF FAIL with 22 checks passed.
DRC failed only on its pending row: the deck found no marker outside the
classes that stock blocks break too in the 289 windows it ran, so the trunk
at three times the minimum width is legal and the row ``mcr_top:drc`` goes.

=====================================  ==================  ==================
Top sign-off                           AC (R43)            AE
=====================================  ==================  ==================
DRC, judged markers                    10                  0
setup at SS (ps)                       -30.4 on 21         -96.8 on 6
output setup at SS (ps)                -7.1                -31.3
hold at FF (ps)                        -1.2 on 1           -2.3 on 4
port registers from mean, SS (ps)      149.6 (69 over)     94.7 (53 over)
port registers from mean, TT (ps)      123.2               74.8
port registers from mean, FF (ps)      110.6               64.2
clock slew at TT (ps)                  50.6                51.1
slew pins at SS                        4                   3
IR drop VDD_SW, VDD, VSS (%)           1.83, 1.42, 1.33    1.83, 1.41, 1.33
power (mW)                             227.6               228.0
top cell area (um2)                    9,278.2             9,127.8
=====================================  ==================  ==================

The setup miss moved to the credit inputs: ``fcr_valid[2]`` to
``u_credit_route.edge_valid[2]``, with the input budget counted from the
mean clock arrival. In AC these registers sat on the late leaves
(``clkbuf_far_0`` and ``clkbuf_leaf_1_clk_regs``, up to 711.3 ps), whose
lateness the input paths used; trimmed to the target, they lost it. The
port registers' worst is now ``u_egress.tm_bitmap[59]`` on the leaf that
trimming cannot narrow (section 2). The control mutants of the top draw stay
at 13 of 20.

6. The project's own checks on AD and AE
========================================

The netlist checks ran inside the make, beside the top's sign-off, and all
passed: scan shift of every chain on both netlists, the four-state runs on
the RTL (``short``, ``cards16``, ``cards16_switch``) and on the final
netlists (``cards16_switch``, with every copy matched to the reference
model), and the UPF check on the RTL and on the netlists. Every bad-input
case was rejected (``FOURSTATE CASES PASS``, ``CHECKS CASES PASS`` and the
scan, UPF and clamp strip cases). The checks that read the sign-off runs were
run by hand on the run's folder (``make -k flat-timing clock-insertion
utilization ir-clamp-strip`` and ``make handoff-boundary``):

===================================  ====================  ====================
Check                                AC and AB (R43)       AE and AD
===================================  ====================  ====================
flat setup at SS (ps)                -77.4 on 189          -93.3 on 176
flat hold at FF (ps)                 -3.6 on 9             -3.6 on 11
flat admission boundary, SS (ps)     +94.4                 -4.8
insertion from the pin (ps)          773.5                 740.7
skew, and with OCV (ps)              248.5, 293.8          209.5, 268.2
top sinks outside slices' window     875                   122
farthest from the window's middle    185.4                 152.0
slice clock pins (ps)                279.6 to 296.3        282.4 to 294.6
spread inside each slice (ps)        102.4                 102.4
utilization of the slice             56.7%                 56.7%
SLVT share, slice, top, chip         11.9, 2.9, 9.0%       11.9, 3.1, 9.2%
clamp strip drop                     pass                  pass (VSS 1.27%)
===================================  ====================  ====================

Flat timing fails in five of six runs (shift at SS passes). Its worst setup
path is the top's ``fcr_valid[2]`` input (-93.3 ps), with the slices' own
``release_valid`` paths behind it, and its hold misses are the slices' scan
input of ``u_queue.g_card[7].entries[25]``. The admission boundary now
misses by 4.8 ps flat, while the slice's timing model reads +1.2 ps there,
so the top's own sign-off does not see it; the model's optimism on that
class is 6.0 ps at SS (``build/handoff/boundary/boundary.txt``). The
insertion's latest sink is now an SRAM of the egress table
(``u_egress.g_macro[0].u_table.u_macro``), whose buffer chain was balanced
before the leaves were trimmed.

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

8. What is open after R44
=========================

* The slice's ``release_valid`` path (-77.8 ps) and its 102 ps spread. The
  pre-decoded index of t14 moved the miss to the new-cell count broadcast
  rather than removing it, and changed the slice's mutant draw.
* The top's credit input paths (-96.8 ps), which the trimmed leaves no
  longer cover with clock lateness, its output path to ``scan_out[0]``
  (-31.3 ps) and hold at FF (-2.3 ps); the second ECO round lost 38.9 ps of
  setup on this run.
* The top's port registers (94.7 ps against 50 ps), now set by one wide
  leaf; insertion and skew (740.7 ps and 209.5 ps), set by the slice's
  spread and its latency behind the trunk.
* Slice IR, slew and utilization, and the top draw's control mutants, as
  in R43.
