.. ===========================================================================
.. r47_clock_leaves.rst: the top's clock leaves after the reset mends
.. ===========================================================================

===========================================================================
R47 The top's clock leaves after the reset mends
===========================================================================

1. Runs
=======

* AJ: ``make -k -j 4 -o signoff-slice-run signoff`` in the build folder of
  run AI (R46), started at a4e9f7e. The slice's stages and views were kept
  (their inputs did not change) and its sign-off was not run again, so the
  top's ``levels`` check reads AI's slice sign-off, which is AD's. The top
  was made again from its clock-tree stage; its placement is AI's.
* The first ECO round ran the ``eco.tcl`` of a4e9f7e. That script was edited
  on disk while the round ran (9ce86ab adds a block that only the second
  round runs), and the round failed in its last report step, after it had
  written ``10_eco.odb`` and its extraction: the interpreter read the rest
  of the script from the edited file and found a broken line. The round's
  code path is the same at both commits, so its database was kept: the
  stage's content stamp was written again by ``make`` and the database
  touched, and the make was started again from the second round at 9ce86ab.
  The round's three closing reports (setup, hold and slew paths after the
  round) were therefore not written; its summary (``10_eco.txt``) was.
* Probes on AI's and AJ's databases with OpenSTA (a session of each stage's
  database with the slow corner, the functional SDC, and either placement
  estimates or an extraction): the clock path of the worst registers, and
  the arrival of the 1,861 port registers of ``clk`` that AI's sign-off
  lists (``timing/func/SS/audit.tsv``). The probes are not part of the flow;
  their readings are a few tens of ps above sign-off's arrivals, since
  sign-off times the clock port differently, so only differences from the
  mean are compared below.

2. What run AI's figures came from
==================================

R46 named ``u_credit_route.g_lane[0].card_pipe[1]`` as lane 0's new register.
It is not: synthesis flattens the lane's packed pipe, so ``card_pipe[0]`` to
``[2]`` are the three card bits of the lane's edge register, stage 0, and the
new register of lane 0 (stage 1) is named after its output,
``u_credit_route.cr_card[0]`` to ``[2]`` and ``cr_valid[0]``. The register
that sign-off names is one of the 16 credit edge registers, which capture
the ``fcr_*`` pins and stand in their fence at the west edge (x = 6 to 10
um). All 16 share one leaf and were clocked within 1.5 ps of each other.

* At the clock-tree stage the leaf, ``clkbuf_leaf_0_clk_regs``, stood at
  x = 55 um, 50 um from its sinks, behind a wire buffer at x = 169 um from a
  branch at x = 247 um. On the stage's estimates it reached the registers at
  651 ps against a port-register mean of 592 ps (target 569.2 ps), the only
  port registers more than 50 ps from the mean.
* The leaf trim measures every leaf before it moves any. This leaf was
  inside its window when measured, and the repeaters that the trim then
  hung on the nets above it (156 leaves moved in all) made it late; it was
  never trimmed.
* The first ECO round split every clock net over 60 ps of slew at SS: 318
  buffers on 83 nets, 5 of them on the path to this leaf. The leaf's input
  came 124 ps later at sign-off than at the tree stage, against 35 ps for
  the port registers' mean, and the registers read 767.7 ps flat.
* The other port registers more than 50 ps from the mean at sign-off hung
  on other split or long branches: the egress occupancy fence's leaf
  (+83 ps), split buffers above ``u_egress.tm_bitmap`` and the east broadcast
  registers (+58 to +74 ps), and on the early side the north clamp copies
  (-58 to -75 ps). The egress table SRAMs came at 734 to 744 ps, 93 ps later
  than at the tree stage, and they too count in the flat insertion and
  skew.

The cause is thus not one register but the way the tree's leaves are put
where their registers are and balanced on estimates that the routes do not
keep. Lane 0's stage-1 registers (``cr_card[0]`` to ``[2]``, ``cr_valid[0]``)
hang on ``clkbuf_far_1_clk`` at x = 113 um and were not among the worst.

3. The mend
===========

* Port registers by query (``flow/top/clock_nets.tcl``): every register that
  captures from an input port or a slice output pin, or launches into an
  output port or a slice input pin, through combinational cells. On AI's
  netlist that is 9,981 registers, nearly all of the top's, since the
  strip's logic feeds the slices. Sign-off's own list, from the ports only, has 1,861 registers of
  ``clk``.
* Tree stage (``cts.tcl``): every leaf that clocks a port register moves to
  the centre of its sinks when it stands more than 10 um away; every clock
  net over 45 ps of slew at SS on the stage's estimates is split, with a
  buffer for every group of sinks, ahead of the balancing chains, so that the
  chains and the trim see those stages; the leaf trim runs a second pass over
  the leaves that the first left untrimmed; its report lists the late
  leaves with no net to move to and the leaves still outside the window. A
  net that the tree stage split is left alone by the ECO.
* The rule in CI (``scripts/check_clock_leaves.tcl``, target
  ``ci-clock-leaves``): the top is placed and its trees are built on the
  slice's clock-tree views, and every port-register leaf of the stage's
  database must stand within 20 um of the centre of its sinks. On AI's
  ``8_cts.odb`` it fails: 6 leaves beyond 20 um, the credit edge leaf at 50.1
  um. It fails ``tests/cases/clock_leaf_far.def`` too (``ci-clock-leaves-case``).
* The second ECO round (``eco_clock.tcl``, 9ce86ab) reads the first round's
  extraction and moves each port-register leaf and top SRAM buffer more than
  25 ps from the port registers' mean: a late leaf's chain head is fed from
  the earlier net of its branch that best takes up the error, never above a
  clock gate or into the trunk or the north riser, and an early leaf gets
  BUFx2 cells at its input. Its repair margins are 20 ps (AI's second round
  lost 14.6 ps of setup and 12.1 ps of hold from its estimates to its
  routes); the first round keeps 10 ps.

The second round's leaf moves (9ce86ab) were taken out again after AJ
(section 5): the flow now is that of a4e9f7e.

4. The stages of AJ
===================

=====================================  =========  =========  =========  =========
Top, SS and FF                         AI         AI         AJ         AJ
                                       WNS (ps)   hold (ps)  WNS (ps)   hold (ps)
=====================================  =========  =========  =========  =========
clock tree, after repair               +11.4      -13.8      +9.7       -31.2
global route, before repair            -110.8     -45.9      -138.9     -128.2
global route, after its second route   -46.3      -55.6      -79.2      -21.6
detailed route, violations             2          \-         19         \-
ECO round 1, routed and extracted      -8.5       -12.1      -45.9      -10.2
ECO round 2, routed and extracted      -0.2       -2.1       -51.9      -62.3
=====================================  =========  =========  =========  =========

* Tree stage (``reports/8_cts.txt``, ``8_cts_trim.txt``): 44 leaves moved to
  their sinks, 262 clock nets split with 1,057 buffers, 783 leaves trimmed
  in two passes, 1,749 clock buffers (AI: 938), 14,458 hold buffers. Top
  flops at 201.1 to 645.4 ps on the stage's estimates (AI: 190.7 to 651.3),
  and sign-off's 1,861 port registers of ``clk`` at a mean of 583.1 ps, all
  of the flops within -30 and +50 ps of it (AI: the 16 credit edge
  registers at +59 ps). 451 leaves stayed more than 15 ps from the target,
  24 of them late with no net above to move to; the trims load the nets
  above them, and the second pass measured after the first. The clock leaf
  check passes on it (farthest leaf 11.3 um from its sinks' centre).
* Global route: overflow 244 after the second route, with its setup miss on
  the core reset's fan-out into ``u_egress.first_partial`` (-79.2 ps, +68.9 ps
  on placement estimates).
* Detailed route, extracted before the first ECO round: the port registers
  spread from -80 to +86 ps around their mean of 619.2 ps. The credit edge
  registers came +64 to +86 ps late: their trim chain of six BUFx12f
  repeaters over 250 um took 246 ps routed against 189 ps on the tree
  stage's estimates, and the whole path to them about 90 ps more than
  estimated, against 36 ps for the mean.
* First ECO round: 37 clock split buffers on 27 nets (AI: 318 on 83), 242
  slew buffers, 9,961 nets rerouted; it ran the ``eco.tcl`` of a4e9f7e and
  stopped in its closing reports, as section 1 says.
* Second ECO round: 600 leaves moved (392 fed from an earlier net, 208 given
  BUFx2 cells at their input), 47 slew buffers, 26,819 nets rerouted. Its
  repair reached +20.1 ps setup and +20.0 ps hold on its estimates, and its
  own extraction read -51.9 ps, -62.3 ps and 50 slew pins.

Stage times (GNU time): tree 400 s, global route 878 s, detailed route
2,380 s (22.1 GB), first ECO round about 2,900 s until it stopped, second
3,068 s (26.7 GB).

5. Sign-off of AJ
=================

The top's sign-off of AJ (``build/mcr_top/logs/signoff.log``; the session
ended before its last checks and the checks that read it, see section 6):

=====================================  ==================  ==================  ==================
Top sign-off                           AF (R45)            AI (R46)            AJ
=====================================  ==================  ==================  ==================
setup at SS (ps)                       -22.6 on 2          -0.2 on 1           -51.9 on 196
hold at FF (ps)                        +0.6                -2.1 on 1           -60.0 on 1,189
port registers from mean, SS (ps)      61.3 (215 over)     135.0 (180 over)    63.5 (47 over)
port registers from mean, TT (ps)      50.7 (5 over)       112.6 (33 over)     63.6 (3 over)
port registers from mean, FF (ps)      within 50           101.8 (29 over)     67.1 (3 over)
clock slew at TT (ps)                  54.1                53.5                84.5 (33 pins over)
slew pins at SS                        1                   1                   50 (408.4 ps)
IR drop VDD (%)                        1.84                1.42                2.96 (limit 2)
DRC, LVS                               pass                pass                pass
power (mW)                             228.5               229.8               239.4
cell area (um2)                        9,304.4             9,424.1             10,899.5
=====================================  ==================  ==================  ==================

The verdict was SIGNOFF FAIL with 23 checks passed: ``ir`` failed, and
mutants, slack, clocks, electrical and levels were open under their rows.
Routing, DRC, LVS, crossings, equivalence and the bench passed. The run's
figures went into ``runs/signoff.csv`` and were taken back out of the
commit, since the file keeps those of run AI, the latest layout of a flow
that stands.

* The port registers' spread came down from AI's 135.0 ps to 63.5 ps at
  SS, with 47 registers over 50 ps against AI's 180 and AF's 215; the
  worst is now ``u_egress.slot_valid[1]`` (667.9 ps against a mean of
  604.4 ps), and the credit edge registers are no longer among the worst.
  TT and FF stay above AF's figures.
* Everything else is worse, and the second ECO round is the cause: it moved
  600 leaves with their new and rerouted clock wires judged on placement
  estimates, and rerouted 26,819 nets. Its repair met +20 ps of setup and
  hold on those estimates and missed both by 50 to 60 ps on its own
  extraction; the hold misses (``u_egress.g_slot[1]`` from the egress check
  and access registers) capture on leaves that it delayed with BUFx2 cells,
  and the clock slew and the drop peak (2.96% at
  ``clkbuf_1_1_0_u_egress.tm_clk``) sit on the egress nets that it loaded
  with re-fed chain heads. The leaf moves were taken out (c9f9f08).
* Flat insertion and skew (``make clock-insertion`` on AJ's sign-off
  parasitics, run into a folder of its own while the sign-off's last checks
  ran): insertion 823.6 ps at ``u_egress.g_slot[1].beat1[129]`` and skew
  314.6 ps (370.2 ps with OCV), worse than AI's 767.7 ps and 254.0 ps. The
  latest sinks are egress registers behind the delay cells and re-fed chains
  of the second round. ``hclk`` came at 677.6 ps (AI: 216.1 ps): the round
  measured the AHB slave's registers, which the port-register query counts,
  against the mean of ``clk`` and delayed their leaves. That was a fault of
  the round, and it is gone with it; the tree stage's trim leaves the
  ``hclk`` registers out, and its leaf move only puts a leaf at its sinks.

The routed map of AJ (``img/r47_top_map_aj.png``, from ``final.def`` by
``scripts/layout_map.py``) shows the clock wires (orange) packed into the
south strip from x = 100 to 400 um, over the egress and its table SRAMs, in
long horizontal runs: the chain heads that the second round fed from nets
higher up the branches, whose drivers stand near the tree's middle.

.. image:: img/r47_top_map_aj.png

6. Open items
=============

* Issue of this record: none of the figures is back at AF's yet. AJ shows
  the tree stage's changes cut the port registers' spread at SS to 63.5 ps,
  but AJ's second ECO round, which ran with them, broke slack, slew and IR.
  The flow as it stands (a4e9f7e's tree stage, ECO rounds without leaf
  moves, second round at 20 ps margins) has no run to sign-off; the next
  ``make -k -j 4 signoff`` gives it. The first ECO round of AJ already
  read -45.9 ps setup against AI's -8.5 ps, which that run must show
  recovered.
* Leaf moves after routing need the edited clock wires judged as the
  routes will make them: done in the first round, on the detailed route's
  extraction, the second round would repair on their routes.
* Flat timing of AJ was not run; the other checks that read its sign-off
  were left to the make, which was stopped before them.
* The tree stage's trim leaves 451 leaves more than 15 ps from its target
  on its own estimates, and its estimate of long clock wires is low (246 ps
  routed against 189 ps on the credit edge chain).
