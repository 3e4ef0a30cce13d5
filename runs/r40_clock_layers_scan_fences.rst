.. ===========================================================================
.. r40_clock_layers_scan_fences.rst: slice clock routes, ECO reroute, top scan
.. ===========================================================================

==============================================================
R40 Slice clock routes and ECO reroute; top scan and fences
==============================================================

1. Runs
=======

Every run below ran in a frozen copy of the repository, each in a folder of
its own, at the thread count given.

Slice:

* rrA: run F's ECO'd database of R38 (its repaired netlist, whose detailed
  route had stalled at 1,530 violations), every signal wire removed and
  the slice routed again on the stored guides, at ten threads, with the
  detailed router limited to six iterations as in the routing stage.
* Useful-skew probe: run F's routed database and extraction of R38, timing
  only, no layout written (section 3).
* J: run F's placement with long leaf clock nets split at the clock-tree
  stage, through the global-routing stage at one thread (section 4).
* Global-route probes: a first global route alone of J's and of F's
  clock-tree databases, with M6 not derated, at one thread (section 4).
* N: the clock-tree stage on F's placement with a buffer distance, and a
  first global route of it as above (section 4).
* M: the committed flow at 3b83b56 from run F's clock-tree database
  (R37's placement and tree) through global routing (one thread) and
  detailed routing (ten threads); section 5.
* ECO round two on rrA, at ten threads: stopped in its detailed route to
  free the threads for M; it gave only its repair figures (section 2).

Top, on the inputs of R39's run T2 (early views of R38's tree B2):

* U1: the flow at 4c16e57 from placement to global routing, at four
  threads (section 6).
* U2: U1's placement with the clock-tree and global-routing stages at
  819dd28, at four threads, then the detailed route at five, fill and the
  hand-off database (section 7).

2. The ECO stage's detailed route
=================================

On run F, the ECO stage's incremental detailed route stopped with DRT-1231
and, after the retry, stalled at 1,530 violations (R38). In rrA every
signal wire of the repaired database was removed and the router routed the
whole slice on the guides that the database holds: the global router's new
guides for the edited nets, the old ones for the rest.

================ ============ =========== =========== ========== ==========
Extracted        Setup (ps)   TNS (ns)    Hold (ps)   Slew pins  Violations
================ ============ =========== =========== ========== ==========
F, before ECO    -440.8       -310.0      -104.3      702        0
F, ECO stage     -85.5        -1.4        -5.8        65         1,530
rrA              -78.9        -1.2        -7.6        65         34
================ ============ =========== =========== ========== ==========

The router took 50 min 52 s at ten threads (peak 14.5 GB) and went from
15,195 violations after its first iteration to 34 after its sixth, where
the trial's limit stopped it. The slack stayed within 7 ps of the stalled
route's. The ECO stage now does the same after its repair, with no limit
on the iterations (3b83b56).

A second ECO round on rrA's routes repaired them to +11.4 ps setup, TNS 0,
+10.0 ps hold and 16 slew pins before legalisation (repair_design added 10
buffers; repair_timing resized 44 cells, added 8 buffers and removed 4);
its detailed route was stopped before it ended.

3. Useful skew, tried and rejected
==================================

On run F's extracted routes 1,198 register inputs missed setup. A probe
delayed the clock of each register whose input missed while the paths it
launches had slack to give, with chains of BUFx2_ASAP7_75t_R between its
leaf net and its clock pin (26.8 ps each), in three rounds. It added 1,776
buffers and moved the worst slack from -440.8 to -439.4 ps, TNS from -310.0
to -278.2 ns and hold from -104.3 to -92.7 ps: most failing inputs belong to
registers whose own outputs have no slack either. It is not in the flow.

4. Cause of the slice's clock spread on routes
==============================================

The global router gives the clock layers (M4 to M6) only to clock nets that
clock no register; a net that clocks registers is routed as a signal, on M2
and M3 too. J split each clock net that spans more than 40 um and clocks
registers into buffers, one per 20 um square of sinks (72 nets, 179
buffers), so that the long nets clock only buffers. It gained little:

================================= =========== =========== ====================
First global route                Setup (ps)  TNS (ns)    Register clocks (ps)
================================= =========== =========== ====================
F (R38)                           -594.6      -147.3      335.5 to 585.3
J, long leaf nets split           -580.4      -239.1      341.4 to 646.0
================================= =========== =========== ====================

On J's route the latest registers' clocks still lost 113 ps and 116 ps on
two nets that already ran on the clock layers:
``clknet_3_3_0_u_select.credit_clk`` (six pins in a 67 x 24 um box) and
``clknet_1_1__leaf_clk`` (four pins in a 69 x 49 um box), whose guides held
150 um of M4 and 195 um of M5. Its driver stands in the lane channel at x =
116 um and its loads in the channels at x = 162 and 184 um, with SRAMs
between them. The SRAMs block M1 to M4, so over them only M6 runs east-west,
and the stage derated M6 by 0.2. With 195 um of M5 guides for a box 49 um
tall, the router took the net down to the band under the SRAMs, across, and
back up. With M6 not derated the same nets cross the
SRAMs on M6 (``clknet_1_1__leaf_clk``: 60 um of M6, 66 um of M5, 30 um of
M4):

================================= =========== =========== ====================
First global route, M6 at 0.0     Setup (ps)  TNS (ns)    Register clocks (ps)
================================= =========== =========== ====================
J's tree                          -159.3      -12.8       346.6 to 488.6
F's tree (R37's)                  -169.3      -5.4        332.8 to 445.1
================================= =========== =========== ====================

Neither route had overflow. The split is not in the flow; M6 is no longer
derated in the slice's global routing (3b83b56).

A third probe (N) built the tree on F's placement with the tree builder's
``-distance_between_buffers 40`` added: 389 clock buffers (F: 397), register
clocks 312.6 to 414.5 ps at the tree, and at its first global route with M6
not derated -182.0 ps, TNS -16.3 ns and 323.8 to 482.2 ps, worse than F's
tree on every figure. It is not in the flow.

5. Run M
========

Run M is the committed slice flow at 3b83b56 from run F's clock-tree
database, that is R37's placement and tree on the goal outline, with M6 no
longer derated in global routing and the ECO stage's full reroute.

=============================== =========== =========== =========== ==========
Run M                           Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
=============================== =========== =========== =========== ==========
first global route              -169.3      -5.4        -34.6       278
repaired                        +6.4        0.0         +5.0        1
second global route             -240.6      -22.6       -63.0       133
routed, extracted               -309.1      -46.4       -56.0       457
ECO repair, before legalisation +10.4       0.0         +10.0       7
ECO routed, extracted           -107.4      -3.7        -23.6       99
=============================== =========== =========== =========== ==========

Run F of R38 read -446.7 ps after its second global route and -440.8 ps,
TNS -310.0 ns, hold -104.3 ps and 702 slew pins on its extracted routes.
A global route of M's stored database in a separate OpenROAD run read
-103.9 ps and TNS -4.2 ns, with the registers' clocks at 332.7 to 453.3 ps;
the extracted routes read them at 329.3 to 510.0 ps (F: 333.8 to 630.2).
The latest registers lose 118 ps on one net of the free tree,
``clknet_2_3_0_clk_regs``, which has 14 pins in a 126 x 69 um box.

The detailed route took 2,159 s at ten threads (violations 11,690, 2,092,
1,514, 81, 2, 2, 0). The ECO stage took 7,510 s at ten threads: repair_design
added 133 buffers on 112 nets, the setup repair resized 235 cells and added
9 buffers, and the hold repair added 2,435 hold buffers (+1.1% area); 9,916
nets were edited or stood beside an edited cell, and after every wire was
removed the router needed 31 iterations (16,568, 4,953, 3,976, 826, 468,
... 8, 6, 6, 2 for eight iterations, 1 for four, 0), of which the last 17
took about 60 minutes for fewer than ten violations.

The worst path after the ECO runs from ``u_ingress.release_index[0]``,
clocked at 495.9 ps, to ``u_ingress.buffer_freed``, clocked at 330.0 ps: the
skew between the gated and the free trees is still 166 ps on it.

Run M's ECO database then went through the hand-off stage, the GDS and a
whole sign-off run (``make slice-gds`` and ``make signoff-slice`` at eight
cores, 901 s for the run, figures in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF OPEN mcr_slice (not signed off): 24 passed; open: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   fail setup/func/SS: -0.10736 ns (at least 0), u_ingress.release_index[0]
     $_DFF_P_/QN to u_ingress.buffer_freed$_SDFF_PP0_/D; 152 of 10552
     endpoints miss, by 3.897 ns in all
   fail hold/func/FF: -0.023554 ns (at least 0), u_ingress.write_data[232]
     $_DFF_P_/QN to u_buffer.g_lane[1].u_bank0.u_macro/wd_in[104]; 13 of
     10552 endpoints miss, by 0.1191 ns in all
   fail slew/func/TT: 174.19 ps (at most 60), u_queue.write_pointer[1][0]
     $_SDFFCE_PN0P_/CLK; 76 of 4702 pins over
   fail port_skew/func/SS/clk: 0.12238 ns (at most 0.05), u_ingress.
     write_data[311]$_DFF_P_/CLK at 0.4693, mean 0.347; 11 of 1151 port
     registers over
   fail slew/func/SS: 99 pins over; worst _44885_/A1 0.3963 ns (at most 0.32)
   fail drop/VDD: 1.0663 % (at most 0.4), 7.46 mV at clkbuf_0_clk_regs
     (109.944, 51.03)
   fail drop/VSS: 1.0066 % (at most 0.4), 7.05 mV at clkbuf_0_clk_regs
     (109.944, 50.76)
   PASS drc, lvs, routing, gatesim, mutants, goals and 18 more

The die is the goal outline's 20,725.6 um2 and the goal check passes. Against
R28 (on its larger outline) setup is 24.1 ps worse, hold 12.9 ps worse, the
slew misses fell from 407 to 99 pins and the drop rose from 0.82% to 1.07%.
The clock slew misses are new; they were not traced. The picture of the GDS
is ``img/r40_slice_routed_m.png``; like the earlier ones it shows mostly the
M5 and M6 wiring over the SRAMs, and the cells and clock nets cannot be
told apart in it.

6. Top: scan stitching and the clamp fences (U1)
================================================

In R39's T2 the clamp enable of slice 3 (``u_clamp_north3.group_open[70]``)
crossed slice 3 twice: its buffers stood in the north strip after placement
and in the south strip after the tree. The north strip is the exclusive
fence of the clamps; repair buffers do not join it, so the legaliser put
them in the gaps between the slices and, once those filled, in the south
strip. ``flow/top/strips.tcl`` now adds each buffer or inverter outside any
group to a clamp fence when every load that it drives, directly or through
such buffers, belongs to that fence: in U1, 44 and 3 buffers at the
placement stage's two legalisations, 3 after the tree and 10 after the
global routes' repair.

The scan stitching sorted each chain's west half by y and its east half back,
so that consecutive flops stood up to half the run's width apart, and the
chains' turns crossed the slices. ``flow/top/scan_stitch.tcl`` now visits the
south flops in a snake of 20 um columns and the north flops as one run,
going up at the gap nearest their east end and down at their west end. On
T2's placement the chains' links fell from 36.6, 34.9, 32.9 and 51.0 mm to
14.7, 14.8, 14.4 and 14.6 mm (chains 0 to 3).

============================== =========== =========== =========== ==========
                               Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
============================== =========== =========== =========== ==========
T2 placement                   -137.4      -0.7        \-          \-
U1 placement                   -85.6       -0.1        \-          \-
T2 clock tree                  -465.1      -17.4       +6.3        \-
U1 clock tree                  -256.0      -1.1        -60.3       \-
T2 second global route         -817.0      -53.3       -97.7       542
U1 first global route          -240.0      -10.7       -112.1      468
U1 repaired                    -229.7      -4.9        +10.0       23
U1 second global route         -252.6      -12.0       -20.5       149
============================== =========== =========== =========== ==========

U1's global routes end with no overflow (T2: 246 after its second route),
and the stage took 1,203 s against 2,525 s. The placement holds 49,648
cells against 50,315.

U1's worst path after the second route ends at ``u_ingress.bc_cards[3]``:
eight hold buffers stand on the output of ``u_ingress.slot_cards[56]``, which
a functional path and a scan link share. The hold repair, allowed to break
setup, put the scan link's buffers there.

7. Top: hold repair within setup (U2)
=====================================

U2 repairs hold after the tree and after global routing only where setup
allows, as the slice does.

============================== =========== =========== =========== ==========
U2                             Setup (ps)  TNS (ns)    Hold (ps)   Slew pins
============================== =========== =========== =========== ==========
clock tree                     -256.0      -0.5        -60.3       \-
first global route             -208.9      -21.5       -147.5      455
repaired                       -235.6      -0.5        -22.0       24
second global route            -210.2      -3.2        -45.5       103
============================== =========== =========== =========== ==========

No overflow after either route. The worst endpoints after the second
route, read on placement estimates:

* ``u_egress.u_rx_gate.u_cell/ENA`` (-210.2 ps): ``frx_valid`` from the west
  edge with its 450 ps input budget, into the receive clock gate, whose
  clock arrives 311 ps after the pin against 548.5 ps at the reference
  register. This is the gating check of R13.
* ``u_egress.rx_data[466]/SI`` (-190.6 ps): the link from ``scan_in[0]`` at
  the east edge to chain 0's first flop at the west end, timed at 1 GHz by
  the flow's constraints, where scan_en is free. Sign-off times shift at
  100 MHz.
* ``u_egress.tm_bitmap[53]`` and ``[33]`` (-89.4 and -87.7 ps).

U2's global routes were then routed in detail (``make top-route`` at five
threads, the top's stage limit of six iterations), filled and written as the
hand-off database. The router's violations after each iteration were
13,410, 1,432, 650, 14, 1, 1 and 0; the first two iterations took 50 and 60
minutes, the whole route 2 h 12 min (peak 18.4 GB). The sign-off command's
routing check alone (``signoff run signoff/mcr_top.toml --only
routing,antenna``, 1,356 s) passed every rule item and failed only the
pending row, which it asks to remove:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1356 s
           fail pending/*: nothing fails under the pending row
           mcr_top:routing: remove the row
   figures: wire_length_um=1.055e+06

The scan shift simulation (``make scan-shift-top``) on U2's routed netlist,
with run M's slice netlist in the four slice instances, traced every chain
against its listing and shifted each one its listed length (chains 0 to 3:
2,471, 2,471, 2,470 and 2,470 flops; chain 4: 95; 32 slice chains of 587 to
588), with the top chains held at 0 and at 1: ``PASS every chain shifts its
listed length``. The new stitching order therefore keeps the chains whole.

R30 had kept 407 violations after seven iterations and a global-route
overflow of 5,997. The row is removed. The top's GDS, DRC, LVS and timing
were not run on U2: its slice views are early ones (R38's tree B2), and no
slice GDS of that tree exists.

8. Open
=======

* The slice of run M misses setup by 107.4 ps and hold by 23.6 ps after
  one ECO round; the spread of its registers' clocks on routes (329.3 to
  510.0 ps) is the cause of most of it. A second round was not run.
* At the top, the receive clock gate's check needs the ``frx_valid``
  register of R13 or a clock gate clocked later; the scan ports' links to
  the chains' far ends are timed at 1 GHz in the flow.
* The top's clock trees are unchanged from R35 (register clocks 210.1 to
  638.5 ps at U1's tree).
