.. ===========================================================================
.. r38_slice_tree_eco.rst: slice clock gates, repair stages and grid
.. ===========================================================================

=====================================
R38 Slice clock gates, repair and grid
=====================================

1. Runs
=======

All runs started from R37's databases (commit c2d6e47, the goal outline) in
frozen copies of the repository, each in a folder of its own:

* ECO A to A3: the ECO stage alone on R37's routed database and its
  extraction, at eight (A) and four threads (A2, A3).
* Trees B, B2, B3 and C: the clock-tree stage on R37's placement, at three
  to six threads, judged on placement estimates at SS.
* Run B2: the tree of B2 on R37's placement, to global routing at six
  threads; stopped in its second global route (section 4).
* Run C: the flow from the pins stage on at eight threads, with the tree of
  B2, the grid of section 5 and the repair of section 4; it failed in global
  routing (section 6).
* Run D: R37's own clock-tree database through the new global-routing stage
  at eight threads, to tell the tree's share from the stage's.
* Run E: run C's placement with R37's tree, at eight threads; it failed in
  global routing (section 6).
* Run F: the committed flow on R37's grid from R37's placement, through
  detailed routing at eight threads (section 7).
* Runs G and H: tree probes on R37's placement, each timed on a first
  global route (section 8).

2. ECO stage
============

R37's ECO stopped in its first setup move with GRT-0703 ("No segment was
found in the routing that connects to the pin position"). The move was a
buffer removal: it merges two nets, and the incremental global router then
looks for the merged net's segments in a route that it never built, since
the database read back from detailed routing holds wires and no global
route. With ``-skip_buffer_removal`` (ECO A) the repair went through:

======================================= =========== =========== =========== ==========
R37's routes                            Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
======================================= =========== =========== =========== ==========
extracted, before repair                -566.6      -80.4       -88.5       1,346
repaired, before legalisation           +10.1       0.0         +9.5        78
======================================= =========== =========== =========== ==========

The incremental global route that should have routed the edited nets then
ran for 50 minutes in its maze router on one thread without ending (ECO A,
23,848 nets, 21,873 of them only because a cell within 1 um had moved) and
for over an hour with 5,039 nets (A2, neighbours only in the same row,
within 0.1 um). Both were stopped. A stack sample showed
``GlobalRouter::endIncremental`` in ``mazeRouteMSMD`` each time.

A probe on R37's database settled the replacement: with the wires of 247
nets removed, a plain ``global_route`` routed only those 247 nets (10 s) and
left every wired net alone. The stage now repairs without the incremental
mode (placement estimates for the edited nets over the extraction, so no
repair move calls the router), removes the edited nets' wires, and runs
``global_route`` with no layer derated, ten rounds, overflow allowed and no
timing-driven weighting (whose slack updates took most of A3's first try).
Buffer removal is allowed again.

ECO A3 is this stage on R37's routes, at four threads. Its repair gave the
figures above, 5,036 nets lost their wires (3,056 of them neighbours'), and
the plain global route took a few minutes with overflow left to the
detailed router. The detailed router read 25,979 violations after its first
iteration and 2,373 after its second, and then stopped in its third with
DRT-1231 ("Pin u_read.lane_partial[66]$_SDFF_PP0_/D does not have access
point"), 95 minutes after the start and with 13.4 GB in use. The stage's
retry loop did not catch it, because the error that Tcl receives holds only
the message's code. The loop now reads the pin names from the stage's log,
destroys their nets' wires and routes again (section 9). The
detailed route of an ECO takes about as long as the slice's whole route
(R37: 89 minutes at eight threads), since its first iteration visits every
region of the die.

3. Clock gates
==============

R37's slice tree reached its registers at 323 to 414 ps at SS on placement
estimates. The largest gated groups were the latest: the remaining counts
(1,024 registers), the read beats and lanes (640 and 512) and the north
outputs (559) each hung four buffer levels below a single ICGx1, and the
tree builder then delayed the 616 free registers by a chain of ten buffers
to match them. Every gate with more than 128 registers is now copied, one
copy for each group of registers that lie together (k-means on their
positions), each copy at its group's centre with the gate's own inputs.

===== ============================================== ========================= ========= ==========
Tree  Change                                         Registers, min/mean/max   Clock     Delay
                                                     (ps, SS, estimates)       buffers   buffers
===== ============================================== ========================= ========= ==========
R37   as routed in R37                               323.3 / 367.3 / 414.3     397       42
B     gates over 128 registers copied (4 gates, 18   289.2 / 339.6 / 396.9     615       41
      copies)
B2    B, gates clustered in fours within 20 um, a    277.7 / 317.2 / 368.9     564       42
      buffer every 80 um
B3    B, ``-no_insertion_delay``                     199.9 / 330.0 / 407.4     604       0
C     B2 on run C's placement (new grid, BUFx6f at   270.4 / 332.8 / 378.5     567       38
      the SRAM clock pins)
===== ============================================== ========================= ========= ==========

In B the leaf buffers that fed the gates took about 100 ps each, driving
four gates up to 40 um apart; B2's clustering and repeaters cut that. B3
left the free registers 150 ps ahead of the gated ones and was dropped. The
slice's spread stayed about 100 ps, its latest registers being free ones far
from their leaf (``u_tx.ftx_first``, 88 ps of leaf wire). B2's tree was
committed, and taken out again after global routing (section 6).

4. Repair at global routing
===========================

Run B2's global route failed in its setup repair with GRT-0183 ("heap
underflow during 3D maze routing") on a signal net: with the router's own
parasitics every repair move reroutes its nets incrementally. The stage now
writes the routes' parasitics to a SPEF (``estimate_parasitics
-global_routing -spef_file``, one file for each corner), reads them over
placement estimates, repairs, legalises and routes again from scratch, which
on the slice takes about seven minutes.

On B2 the repair reached +5.6 ps of setup after ``repair_design`` and the
setup pass, and the hold pass (``-allow_setup_violations``) then took it to
-279.7 ps (TNS -116.3 ns) for hold +5.0 ps; R37's stage had ended at -171.4
ps with hold -111.7 ps. These paths were not analysed further. B2's second
global route then dropped the clock tree's double-spacing rule from one net
and started its 50 rounds again (GRT-0273), which had cost 20 minutes a net
at the top (R35), so B2 was stopped. The slice's clock nets now lose that
rule before global routing, as the top's do.

5. Power grid
=============

Sign-off's IR check (``--only power,ir``) on R37's routed database read
1.18% on VDD (8.28 mV at ``clkbuf_sram_35547``, 161.8, 93.7 um) and 1.16% on
VSS (8.11 mV at ``clkbuf_sram_35544``) against the slice's 0.4%. A copy of
the check's drop script with the same powers and M6 sources reproduced both
figures, and its current and resistance files split the drop along the path
from the worst cell to M6:

============================= ============== ============== ==============
Part (mV)                     VDD, lane 3    VSS, lane 2    VDD, lane 1
============================= ============== ============== ==============
M1/M2 rail, stack to cell     6.16           5.30           1.38
M1-M2 via and rail at stack   0.05           0.27           0.08
M2-M5 stack                   1.62           2.35           1.64
M5 strap                      0.27           0.00           0.00
M5-M6 via                     0.18           0.19           0.13
Total                         8.28           8.11           3.23
============================= ============== ============== ==============

The worst cells were the SRAM clock buffers (BUFx12f, 35 to 50 uW each),
which stand beside the SRAM clock pins at the lane channels' row ends, up to
5.3 um of 18 nm rail from the channel's only strap pair of their net. The
grid now has each channel's two pairs at its row ends, two sites in, three
pairs over each bank, the platform pitch east of the macro row, and M6 at
2.7 um; the M5 pins keep clear of the new pairs. The SRAM clock buffers are
BUFx6f. Rebuilt on R37's routed database with the same loads (signal
routes ignored), the drop fell as follows:

===================================== ============ ============
Grid                                  VDD (%)      VSS (%)
===================================== ============ ============
R37 as routed (sign-off)              1.18         1.16
M6 at 2.7 um only                     1.17         1.15
channel-end M5 pairs only             0.44         0.49
channel-end M5 pairs, M6 at 2.7 um    0.36         0.39
===================================== ============ ============

The channels keep 16 blocked M5 tracks of 246 each (14 to 17 before). The
rebuild ignored the signal routes; runs C and E placed and routed on the
new grid (section 6).

6. Runs on the new stages
=========================

===== ================================ =========== =========== =========== ========= ========== ===========
Run   Tree, grid                       Setup (ps)  TNS (ns)    Hold (ps)   Overflow  Hold       Global
                                       routed /    routed /    routed /              buffers    route
                                       repaired    repaired    repaired                         (min)
===== ================================ =========== =========== =========== ========= ========== ===========
R37   R37, 5.4 um (old stage)          -1,113.8 /  \- /        \- /        0         219        \-
                                       -171.4      -26.9       -111.7
B2    B2, 5.4 um                       -605.6 /    -155.5 /    -152.4 /    0         5,215      7
                                       -279.7      -116.3      +5.0
C     B2, channel-end pairs            -982.8 /    -429.5 /    -219.8 /    32        5,226      33
                                       legaliser failed
D     R37, 5.4 um                      -765.8 /    -194.6 /    -200.3 /    0         4,306      6
                                       -274.9      -7.9        +5.0
E     R37, channel-end pairs           -684.7 /    -223.7 /    -252.9 /    281       319        6.5
                                       legaliser failed
===== ================================ =========== =========== =========== ========= ========== ===========

TNS of R37's routed state was not recorded. B2, C and D repaired hold with
``-allow_setup_violations``, E without it. The "repaired" figures are after
legalisation, before the second route.

Three findings follow:

* The gate copies cost at global routing what they saved at the tree: with
  them the hold pass needed about 900 more buffers and left 116.3 ns of
  negative slack against D's 7.9 ns. They were taken out (commit 7f786a7).
* The new grid failed twice. In C the legaliser could not place 740 cells
  after the hold pass, and in E, with only 319 hold buffers, 40 cells beside
  the SRAM write-data registers (``u_ingress.write_data[5]`` to ``[9]``,
  hold buffers, one leaf buffer). Both also ended global routing with
  overflow (32 after 50 rounds, 281 after 15), where R37's grid ended with
  none. On R37's grid, D's legaliser placed 4,306 hold buffers. The grid went
  back to 5.4 um (commit deea72c), and the slice's IR miss stays open with
  this analysis. Why the pairs at the rows' ends take placement room there
  was not found.
* Hold at global routing is -200 to -250 ps at FF whichever tree is used,
  while the tree stage reads +9 ps on placement estimates. The clock nets'
  routed parasitics, not the tree's structure, move the slice's skew that
  far; the paths were not traced in this record.

Run C's placement on the new grid (the same in run E), from the placement
stage's picture, is ``img/r38_slice_placed_run_c.png``.

7. Run F: the committed flow on R37's grid
==========================================

Run F is the slice flow at commit deea72c (R37's grid and tree, BUFx6f at
the SRAM clock pins, the new global-routing stage with hold repaired only
where setup allows, 15 rounds) from R37's placement, at eight threads.

=================================== =========== =========== =========== ==========
Run F, global routing               Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
=================================== =========== =========== =========== ==========
routed                              -604.4      -156.6      -148.9      1,048
repaired and legalised              +6.4        0.0         -17.2       42
routed again                        -446.7      -302.0      -118.8      553
=================================== =========== =========== =========== ==========

Both routes ended with no overflow. A separate OpenROAD run that routed the stage's
database again read -480.1 ps and -329.7 ns, so the last line is not an
effect of the SPEF read over placement estimates. Its worst path,
``u_regs.limit_write_value[4]`` to ``u_select.credit_count[34]``, runs
through an INVx2 driving 70.4 fF (276.5 ps of slew) and a BUFx2 whose
input wire takes 452.5 ps: nets that the repair judged on placement
estimates are routed much longer than their Steiner trees on this outline.
The repair therefore gains little on routes that are not yet drawn, and the
ECO stage on the extracted routes has to do the work, as ECO A's repair
showed on R37 (section 2).

Run F then routed in detail to no violations in 3,025 s (R37: 1 violation
in 5,339 s). Timed on its extraction (``flow/slice/extract.tcl``, both
corners):

=================================== =========== =========== =========== ==========
Extracted routes                    Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
=================================== =========== =========== =========== ==========
R37                                 -566.6      -80.4       -88.5       1,346
Run F                               -440.8      -310.0      -104.3      702
=================================== =========== =========== =========== ==========

Its registers see the clock 333.8 to 630.2 ps after the edge (mean 402.8
ps), against 323.3 to 414.3 ps at its tree. The worst setup path is the
clock-gating check of ``u_queue.u_state_gate``, through an AND4x1 that
drives 42.7 fF with 690.9 ps of slew. Section 9 gives the ECO stage on
these routes.

8. Clock wires at global routing
================================

Run F's database at global routing, timed once on placement estimates and
once on the routes in the same OpenROAD run, reads hold -0.1 ps and -171.5 ps
at FF. The worst hold path on the routes, ``u_select.credit_count[50]`` to
``u_select.credit_count[53]`` (a scan input), has 234.4 ps of wire on its
capture clock's last net, ``clknet_3_1_0_u_select.credit_clk``, which
drives six registers spread over 72 um (x = 113.9 to 185.8 um) on either
side of an SRAM and is routed with 57 M2 and 54 M3 guides; the leaf above
the credit gate takes 118.9 to 133.6 ps more. R37's detailed routes had the
same net at 352 um of wire for a 93.5 um bounding box, 119 um of it on M2
and M3. The tree builder estimates such nets as Steiner trees over the
macros on M5's resistance, while the router takes them around the SRAMs on
the low layers. The slice's skew on routes therefore comes from the gated
subtrees' last nets that span an SRAM, which the sink clustering of the
main tree does not bound, and the hold and setup misses at global routing
and after extraction follow from it.

The tree builder's ``-obstruction_aware`` mode (run G, R37's placement)
built the same tree: the same 397 buffers and register arrivals, and on a
first global route the same -604.4 ps, -156.6 ns, -148.9 ps and 1,048 slew
pins as run F. It is not in the flow.

Run H gave every gate whose registers lie on both sides of an SRAM one copy
for each stretch between SRAMs (62 copies), on R37's placement. Its tree
reached the registers at 298.3 to 405.3 ps (mean 347.2), and a first global
route read -503.8 ps, -164.4 ns, hold -138.6 ps and 1,095 slew pins, against
run F's -604.4 ps, -156.6 ns, -148.9 ps and 1,048. The gain is too small to
take it further without routing it; it is not in the flow.

9. ECO stage on run F
=====================

The ECO stage ran on run F's routes at commit 3716441's ``eco.tcl``, at 14
threads (the machine was otherwise idle).

=================================== =========== =========== =========== ==========
ECO on run F                        Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
=================================== =========== =========== =========== ==========
extracted, before repair            -440.8      -310.0      -104.3      702
repaired, before legalisation       +0.8        0.0         +10.0       40
=================================== =========== =========== =========== ==========

The repair inserted 132 buffers for slew, 7 for setup and 364 for hold, and
resized 76 cells; 5,707 nets lost their wires (3,276 of them neighbours').
The repaired figures rest on placement estimates for every edited net, so
they are optimistic wherever the router takes a net around an SRAM. The
detailed router went from 1,962 violations after its second iteration into
DRT-1231 on ``u_ingress.write_data[72]$_DFF_P_/SE`` in its third. The retry
loop read the pin from the log, removed that net's wires, routed globally
again and started the detailed route afresh (24,106 violations after its
first iteration, 2,709 after its third).

The second detailed route then stalled at 1,530 violations (561 end-of-line
keep-outs, 394 shorts, 221 metal spacings, 198 cut spacings) and ran out
its 64 iterations with no change. The stage took 66 minutes in all. Timed
on its own extraction:

=================================== =========== =========== =========== ==========
ECO on run F                        Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
=================================== =========== =========== =========== ==========
routed and extracted again          -85.5       -1.4        -5.8        65
=================================== =========== =========== =========== ==========

On the extracted routes the repair therefore holds: setup from -440.8 to
-85.5 ps and hold from -104.3 to -5.8 ps. The routes are not clean, so the
result cannot go to sign-off. The restart after DRT-1231 routed from a
database that the failed route had left half edited, and its first
iteration read 24,106 violations; the stall is taken to follow from that,
but it was not analysed. Both ECO runs met DRT-1231 on a pin that lost its
access beside an edited cell, which the same-row neighbour rule did not
cover.
