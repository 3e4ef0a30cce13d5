.. ===========================================================================
.. r43_slice_eco_top_round2.rst: slice ECO on the library, second top round
.. ===========================================================================

============================================================================
R43 Slice ECO on shared procedures, clock gates upsized, both levels rebuilt
============================================================================

1. Runs
=======

* R: the slice's ECO stage again on the routes of run Q (stages 1 to 11 of
  R42 kept, since their inputs did not change), ``make slice-gds`` at eight
  threads with the ECO script of de558ae. Its first round is the slice's
  final database; a second round, run beside it at de558ae, was dropped from
  the flow at dfbf28e (section 2).
* AA: the top from RTL on R's views at e0ffa42, ``make top-gds`` at six
  threads and twelve for detailed routing and the two ECO rounds
  (section 3).
* Sign-off: ``signoff run`` on R (``make signoff-slice``, eight cores).
  AA was stopped in its first ECO round when its machine was shut down
  (section 3).
* t1 to t9: trials of the clock-tree stage of each level in folders outside
  the flow (sections 4 and 5).
* AB: the slice from RTL on a new machine at 5691584, with the clock gates
  upsized (section 6), and its sign-off.
* AC: the top from RTL on AB's views at 5691584, with both ECO rounds
  (section 7), its sign-off and the project's own checks (section 8).

2. The slice's ECO on the shared procedures (R)
===============================================

Three faults of R42 are fixed in ``flow/slice/eco.tcl`` (de558ae), which now
calls the procedures of ``flow/eco_lib.tcl`` in place of its own copies:

* The extraction is read once, before any edit. Read again after the clock
  split, it gave each split net (which keeps its name) the wire of the whole
  net before the split, so the repair worked on wrong delays for every
  clock net that it had split.
* A net with a split buffer at its driver or sinks is left alone. Q's second
  round split ``clknet_2_0_0_clk_regs`` a second time and put the port
  registers 53.8 ps from their mean.
* A clock net whose sinks are all clock buffers or inverters (a level above
  the leaves) gets a buffer in every group, the one beside the driver too,
  so that every leaf below it stays at one depth. Leaf nets keep the rule of
  R41, which buffers only the groups away from the driver.

The rounds read as follows (``build/mcr_slice/reports/12_eco.txt`` and, for
the second round, ``eco2/reports/12_eco.txt``):

===============================  ========  ========  =========  =========
R, ECO rounds at SS / FF         WNS (ps)  TNS (ns)  hold (ps)  slew pins
===============================  ========  ========  =========  =========
routes, extracted                -309.1    -46.4     -56.0      457
round 1: clock split (82 on 21)  -218.8    -23.1     -17.4      451
round 1: repaired (estimates)    +11.2     0.0       +10.0      1
round 1: routed and extracted    -59.1     -1.08     -3.5       31
round 2: clock split (10 on 3)   -62.5     -0.94     -3.5       31
round 2: repaired (estimates)    +10.3     0.0       +10.0      3
round 2: routed and extracted    -82.5     -1.18     +1.3       45
===============================  ========  ========  =========  =========

Q's first round had read -107.1 ps and its second -74.7 ps (R42). The first
round alone now ends 15.6 ps better than Q's two. The second round meets on
estimates and loses 92.8 ps on its new routes. Its worst path is Q's, cell
for cell: ``u_ingress.release_valid`` through ``_43874_`` (BUFx4f, ten
loads, 59.7 fF), where the routed wire to ``_43887_`` takes 198.1 ps. The
repair judges an edited net by its placement estimate, which on this slice
reads far below the routed wire. The second round (stage 12b) therefore
left the flow (dfbf28e), which also takes 1,536 s off the slice's build.

The worst path of R (``build/mcr_slice/reports/12_eco_setup_after.txt``)
launches 65.6 ps after its capture registers are clocked:

.. code-block:: text

   393.3  393.3   clock network delay (propagated)
   ...
   1348.4   data arrival time
   327.7 1327.7   clock network delay (propagated)
   -59.1   slack (VIOLATED)

``release_valid`` is clocked from the free register tree, behind a split
buffer of ``clknet_2_3_0_clk_regs``; the 1,024 ``remaining`` registers
behind the gated ``u_ingress.remaining_clk`` tree, which the tree builder
balanced 66 ps earlier. The path crosses the slice from one register to
all 256 four-bit counts. Neither the launch's clock nor the fanout was
changed in this record.

Stage times and peak memory (``build/mcr_slice/reports/runtimes.txt``):
extraction 13 s, round 1 1,858 s (14.2 GB), round 2 1,536 s (14.3 GB),
hand-off database and GDS 2 s and 41 s.

3. The top rebuilt on R's views (AA)
====================================

Three changes go into AA besides R's views:

* The trunk to the slice pins keeps its rule of twice the minimum width
  and spacing through global routing (1c7f6c0). The global router's
  script dropped every clock net's rule because, with overflow left, the
  router drops such a rule one net at a time and reruns all its rounds for
  each; Z's global routes ended without overflow (R42). On Z's routes the
  trunk's stages took 69 to 75 ps each at SS (``clkbuf_trunk_west_repeat``
  74.7 ps, ``clkbuf_trunk_west`` 68.8 ps) against the plan's 53 ps.
* The 1,226 outputs of slices 2 and 3 are marked dont_touch at placement
  (e0ffa42). The netlist power-intent check on Z found eight hold buffers,
  powered from ``VDD``, between ``u_slice3``'s admission outputs and their
  clamps (``hold47445`` to ``hold49153``), added by the hold repair at
  global routing: with ``VDD_SW`` off their inputs float.
* A second ECO round (stage 10c, 1c7f6c0) repairs on the first round's
  closing extraction, as the slice's stage 12b did in R42, to take back
  the hold that Z's first round met on estimates and lost on its routes
  (+10.0 to -18.9 ps at FF).

AA ran to its first ECO round (``build/mcr_top/reports/9_groute.txt``,
``10_eco.txt``), and the machine was shut down while that round routed, so
its routed result, the second round and its sign-off were never seen. Its
figures up to there:

===================================  ========  ========  =========  =========
AA at SS / FF                        WNS (ps)  TNS (ns)  hold (ps)  slew pins
===================================  ========  ========  =========  =========
global route                         -204.5    \-        \-         \-
global route, repaired               -203.4    \-        \-         \-
global route, second route           -443.9    -4.05     -62.8      132
detailed routes, extracted           -452.6    -3.30     -54.1      286
ECO: clock split (423 on 101 nets)   -434.0    \-        \-         \-
ECO: slew repaired                   -74.0     \-        \-         30
ECO: signal split (242 on 201 nets)  \-        \-        \-         0
ECO: repaired (estimates)            -58.8     -0.21     +10.0      \-
===================================  ========  ========  =========  =========

Against Z (-121.9 ps after its second global route, overflow 0), AA's
global routing ended with an overflow of 23 after repair, the cost of the
trunk's rule, and its worst path was the ``ftx3_data[364]`` output, from
the switched slice through its clamp to the north port, with hold buffers
on the way. The detailed router ended with 5 violations in 1,821 s at
twelve threads (20.9 GB). The worst path after the ECO's repair was
``u_egress.occupancy[3]``.

4. Clock gates upsized (trials t1 to t7, 5691584)
=================================================

The machine was replaced after AA, so both levels were built again from
RTL. While the slice's detailed routing of that rebuild ran, its clock tree
was read on its placement (``build/mcr_slice/9_cts.odb``, estimated
parasitics at SS) by grouping each register under the clock gate above it:

======================================  ===============  ==============  =============
Group (registers)                       gate clock (ps)  registers (ps)  buffers below
======================================  ===============  ==============  =============
``u_ingress.u_remaining_gate`` (1,024)  194.3            349.7-372.1     4
``u_read.u_beat_gate`` (640)            179.1            348.7-391.4     3
free registers (616)                    none             340.5-402.8     15 to 16
``u_tx.u_north_gate`` (559)             210.0            335.7-362.2     3
``u_read.u_lane_gate`` (512)            193.8            385.2-414.3     3
eight queue entry gates (120 each)      235.8-288.3      343.7-385.9     2 to 3
======================================  ===============  ==============  =============

Along the latest register's clock path, ``u_read.u_lane_gate.u_cell``
(``ICGx1_ASAP7_75t_R``, the cell that the clock gate wrapper instantiates)
took 92.4 ps from its clock pin to the input of its subtree's first buffer
39 um away; every gated branch paid such a stage, and the tree builder put
ten delay buffers (``delaybuf_32_clk`` to ``delaybuf_41_clk``, 157.4 ps) ahead
of the free registers to match. The leaf stage of that path took 53 ps, its
leaf buffer 40 um from the register.

Trials of the clock-tree stage alone on the same placement, in a folder
outside the flow, each a copy of ``flow/slice/cts.tcl`` with one change:

=====  ============================================  ========  =====  =====  =====
Trial  Change                                        min (ps)  mean   max    setup
=====  ============================================  ========  =====  =====  =====
base   none (the build's own stage)                  323.3     367.2  414.3  +6.1
t1     gates replaced by ``ICGx4_ASAP7_75t_SL``      290.5     333.8  375.2  +2.2
t2     t1, leaf clusters of at most 20 um            263.0     332.6  377.6  +16.4
t3     t1, each gate moved to the mean of its sinks  296.6     332.2  375.3  +9.2
t4     t3 with ``ICGx8DC_ASAP7_75t_SL``              290.7     333.5  375.4  +9.6
t6     t1, leaf clusters of at most 30 um            286.7     330.5  377.6  +10.7
t7     t1, root BUFx24 and buffers BUFx8 to BUFx24   322.2     357.8  392.0  +13.4
=====  ============================================  ========  =====  =====  =====

The gate's size is what counts: a larger gate, a nearer gate, smaller
clusters and larger buffers add nothing beyond t1, and larger buffers lose
17 ps. Trial t5 took t1 on through the slice's global routing (copy of
``flow/slice/groute.tcl``, six threads):

=========================  ================  ==============
Global routing at SS / FF  base (8 threads)  t5 (6 threads)
=========================  ================  ==============
first route                -169.3 / -34.6    -261.6 / -84.1
repaired (estimates)       +6.4 / +5.0       +5.3 / +5.1
second route               -240.6 / -63.0    -114.0 / -13.8
TNS after second route     -22.60 ns         -0.93 ns
slew pins                  133               191
=========================  ================  ==============

The upsizing went into both levels' clock-tree stages (5691584); the top's
gates are the same wrapper's cells. The slice's detailed routing of the
base was stopped and the slice rebuilt from its clock tree (run AB), which
gave t1's figures exactly at eight threads.

5. The top's clock tree on the new gates (trial)
================================================

A trial top ran from RTL to global routing in a folder outside the flow at
5691584, on slice views from the slice's clock-tree database
(``SLICE_VIEWS_FROM=cts``), to try the new gates at the top before the flow
reached them. Its clock stage (``reports/8_cts.txt``, ``8_cts_balance.txt``):
slice pins at 273.8 to 277.0 ps, target 552.6 ps (the slice pins' mean and
the slice registers' 277.2 ps mean), the register tree's mean 477.5 ps before
four delay stages, top registers 196.5 to 675.2 ps after (the earliest are
``hclk`` registers), north clamp copies 554.9 to 565.5 ps. Global routing
ended with no overflow and read -137.4 ps, TNS -4.12 ns, hold -56.9 ps and
68 slew pins after its second route, the worst path a scan input,
``u_egress.rx_data[443]``.

``make clock-insertion-cts`` on that clock-tree database and the slice's
(estimated parasitics, SS, 5% OCV) reads:

* insertion 675.2 ps at ``u_cfg_west.response_data[12]`` (limit 600), skew
  168.8 ps and 224.2 ps with OCV (limit 100);
* slice clock pins 269.4 to 272.2 ps (2.8 ps apart), each slice's
  registers spread over 90.1 ps, and the slices' window 506.5 to 599.4 ps,
  so the slices alone would meet the insertion limit;
* 349 top sinks outside that window, the farthest 122.3 ps from its middle.

R42's trial t1 had read 682.3 ps and 139.5 ps the same way. The latest top
register's clock path runs through the port buffer, four
``clkbuf_top_delay`` stages (85.1 ps) and fourteen delay buffers that the tree
builder put ahead of the register tree (209 ps), then down the register
tree from the die's middle to ``clkbuf_2_1__f_clk_regs`` at x = 345.8 um,
from which one BUFx12f drives 140 um of estimated wire to the leaf buffer at
x = 205.5 um (114.6 ps) and the leaf 43 um to the register (68.5 ps). Top
registers are built as one tree over the whole 846 um die behind a shared
chain, which is what the plan's trunk taps per cluster would replace. Two
trials of the clock stage alone on the trial's placement set the tree
builder's distance between buffers to 60 um (t8) and 100 um (t9): the latest
top register read 670.6 ps and 676.3 ps, so the long leaf wire is not
buffered that way, and the flow keeps its settings.

6. The slice rebuilt with the new gates (AB)
============================================

AB is the slice from RTL at 5691584, ``make slice-gds`` at eight threads
(stages 1 to 8 ran before the change and are the same at 5691584, since
their inputs did not change). Its clock tree and global routing gave the
figures of t1 and t5 above, exactly. The ECO stage
(``build/mcr_slice/reports/12_eco.txt``):

===================================  ========  ========  =========  =========
AB, ECO at SS / FF                   WNS (ps)  TNS (ns)  hold (ps)  slew pins
===================================  ========  ========  =========  =========
routes, extracted                    -177.0    -4.83     -19.9      515
clock split (85 buffers on 20 nets)  -135.7    -3.44     -6.1       515
repaired (estimates)                 +10.3     0.0       +10.0      11
routed and extracted (2,555 nets)    -77.8     -1.24     -3.6       70
===================================  ========  ========  =========  =========

The routes before the ECO read 132.1 ps better than R's (-309.1 ps) and
the ECO's result 18.7 ps worse. The worst path is R's,
``u_ingress.release_valid`` to ``u_ingress.remaining[243]``, and it now
launches 90.8 ps after its capture registers (383.4 against 292.6 ps; R:
65.6 ps): the upsized gate brought the gated remaining-count registers
earlier while ``release_valid`` stays on the free tree behind a split
buffer. Its cause-level fix, a copy of ``release_valid`` (or of its decode)
beside the counts, or the register on the gated tree, is not made.

Sign-off of AB (``make signoff-slice``, eight cores, 550 s): SIGNOFF OPEN,
25 checks passed, DRC, LVS, routing, equivalence, gate-level simulation,
mutants and clocks among them; open:

* slack: setup -77.8 ps at SS on 43 of 10,552 endpoints (1.24 ns in all);
  hold -3.6 ps at FF on 2 endpoints and -0.3 ps at TT on 1, the scan input
  of ``u_queue.g_card[7].entries[25]``;
* electrical: 70 pins over the slew limit at SS (worst 380 ps at
  ``_32306_/B``), 4 at TT, 2 at FF;
* ir: VDD 0.88% (6.17 mV) and VSS 1.04% (7.28 mV), both at
  ``clkbuf_0_clk_regs`` (109.9, 51.0 um), against 0.4% (R: 1.05% and
  0.99%).

The clocks check passes: latency 327.9 ps at SS (R: 348.5 ps), skew 88.6 ps
(R: 77.8 ps), clock slew 52.5 ps at TT, port registers within 43.2 ps of
their mean. Cell area 4,957.7 um2, power 40.48 mW. The slice's scan shift
simulation on its ``final.v`` passes (8 chains, 587 and 588 flops).

.. image:: img/r43_slice_map_ab.png
   :alt: Routed slice of run AB: the nine SRAMs, the lane channels, cells
         and clock wiring

Stage times and peak memory of AB (``build/mcr_slice/reports/runtimes.txt``,
stages 1 to 8 from the build that was stopped): synthesis 81 s, floorplan to
scan 44 s, placement 183 s (0.9 GB), clock tree 95 s (1.1 GB), global
routing 204 s (1.9 GB), detailed routing 1,190 s (12.9 GB), extraction
13 s, ECO 1,497 s (14.5 GB), final 3 s; the trials t2 to t7 ran beside it
at three to six threads.

7. The top rebuilt on AB's views (AC)
=====================================

AC is the top from RTL at 5691584 on AB's routed views, ``make`` at six
threads and twelve for detailed routing and the ECO rounds, the flow of AA
with the upsized gates.

Clock stage (``reports/8_cts.txt``, ``8_cts_balance.txt``): slice pins at
271.6 to 272.7 ps, slice registers 293.6 ps after their pin on average
(AB's views), target 567.3 ps; the register tree's mean 491.5 ps before
four delay stages; top registers 190.6 to 703.7 ps after (mean 570.3 ps;
the earliest are ``hclk`` registers), north clamp copies 555.2 to
569.5 ps; 632 clock buffers.

Global routing (``reports/9_groute.txt``), no overflow after repair:

=============================  ========  ========  =========  =========
Global routing at SS / FF      WNS (ps)  TNS (ns)  hold (ps)  slew pins
=============================  ========  ========  =========  =========
AC first route                 -171.9    -4.40     -106.4     515
AC repaired (estimates)        -96.8     -0.11     +10.0      7
AC second route                -150.7    -7.23     -40.8      69
AA second route (overflow 23)  -443.9    -4.05     -62.8      132
Z second route (R42)           -121.9    -0.81     -53.5      66
=============================  ========  ========  =========  =========

AC's worst path after the second route is a broadcast input of the top's
own ingress, ``u_ingress.bc_cards[13]``; AA's switched output path through
the clamp to ``ftx3_data[364]`` no longer leads.

Detailed routing (1,855 s at twelve threads, 20.7 GB) ended with 17
violations (15 of the kind Rect Only and 2 of metal spacing on M4 and M5 at
four spots: x = 104.9, 529.2, 557.1 and 637.8 um, y = 52.9 to 62.3 um), which
the ECO's reroute removed. The first ECO round (``reports/10_eco.txt``;
extraction 30 s, round 2,270 s at twelve threads, 24.8 GB):

=====================================  ========  ========  =========  =========
AC, first ECO round at SS / FF         WNS (ps)  TNS (ns)  hold (ps)  slew pins
=====================================  ========  ========  =========  =========
routes, extracted                      -92.2     -3.18     -40.9      186
clock split (417 on 104 nets)          -95.4     -3.55     -32.6      183
slew repaired                          -95.4     -3.51     -32.6      24
signal split (186 on 164 nets)         -95.4     -3.47     -32.6      0
repaired (estimates)                   -15.8     -0.03     +10.0      0
routed (7,220 nets, 0 violations)      -57.0     -0.89     -14.5      14
=====================================  ========  ========  =========  =========

Z's one round had read -42.6 ps and hold -18.9 ps on its routes (R42).
The worst setup path after the round is the credit input ``fcr_valid[2]``
into ``u_credit_route.edge_valid[2]``: the port's 450 ps budget, then
three long wires on the way across the strip (81.5, 143.6 and 126.7 ps
in single stages). The worst hold path is an egress slot's scan input
(``u_egress.tm_data[62]`` to ``u_egress.g_slot[0].beat1[418]``), launched
116 ps before its capture register is clocked, as on Z. The netlist
power-intent check (``upf/check_upf.py``) on a netlist written from this
round's database passes: 1,226 clamps traced to 156 enable copies, and no
cell between a switched output and its clamp (Z had eight).

The second round (stage 10c, ``eco2/reports/10_eco.txt``; 2,384 s at twelve
threads, 26.6 GB) read the first round's closing extraction as -40.3 ps and
-16.3 ps, not the -57.0 ps and -14.5 ps that the first round had printed
for the same routes and parasitics; the cause of that difference was not
found:

=====================================  ========  ========  =========  =========
AC, second ECO round at SS / FF        WNS (ps)  TNS (ns)  hold (ps)  slew pins
=====================================  ========  ========  =========  =========
round 1's routes, extracted            -40.3     -0.84     -16.3      14
clock split (3 on 1 net)               -40.3     -0.84     -16.3      14
signal split (44 on 37 nets)           -40.3     -0.81     -16.3      0
repaired (estimates)                   -13.1     -0.01     +10.0      0
routed (4,798 nets, 0 violations)      -30.8     -0.27     -1.2       4
=====================================  ========  ========  =========  =========

Unlike the slice's second round in R (section 2), the top's gains on its
new routes on every figure (-57.0 to -30.8 ps, hold -14.5 to -1.2 ps, 14
to 4 slew pins), so the flow keeps it and fill reads it. The worst setup
path is the scan output ``scan_out[0]`` from
``u_egress.g_slot[0].beat0[388]`` (Z: -34.9 ps on the same output), the
worst hold path the scan input of ``u_egress.g_slot[0].bitmap[15]``.
Fill and the hand-off database took 14 s each.

8. Sign-off of AC and the project's own checks
==============================================

``signoff run signoff/mcr_top.toml --record -j 14`` on AC (4,290 s, with
the checks below beside it): SIGNOFF FAIL, 23 checks passed, LVS, routing,
IR, equivalence, gate-level simulation, crossings and clock slew among
them; failed: drc; open: slack, clocks, electrical, levels and mutants:

* drc: 10 markers in the 289 of 1,445 windows that the deck ran on, 6 of
  M4.W.3 and 4 of M5.W.3 (a width at an even multiple of the minimum, which
  the kit's rules forbid on M4 to M7), at (529.4, 56.5), (535.8, 53.0) and
  (595.7, 52.8) um among others: the trunk's wires at twice the minimum
  width. The twelve trunk nets carry the rule in the final database, and Z,
  whose global routing dropped it, passed DRC. The flow draws the trunk at
  three times the minimum width since 4c0e418, which is not yet run; the
  routing check's note says that nets with a rule were held to the LEF's
  spacing, not the rule's.
* slack: setup -30.4 ps at SS on 21 of 22,700 endpoints (0.26 ns),
  ``u_ingress.head_slot`` to ``u_ingress.bc_data[270]``; output -7.1 ps on
  ``scan_out[0]``; hold -1.2 ps at FF on 1 endpoint, the scan input of
  ``u_egress.g_slot[0].bitmap[15]``; in func and sw_off, hold in shift too
  (Z: -14.2, -34.9 and -18.9 ps on 172).
* clocks: port registers up to 149.6 ps from their mean at SS
  (``u_credit_route.g_lane[3].card_pipe[1]`` at 711.3 ps, mean 561.8 ps; 69
  of 1,852 over 50 ps), 123.2 ps at TT, 110.6 ps at FF (Z: 110.4 ps); clock
  slew 50.6 ps at TT passes.
* electrical: 4 slew pins at SS (worst 448.4 ps at ``load_slew47109/A``),
  1 at TT, 1 at FF; no capacitance miss (Z: 42, 1 and 3).
* IR passes: ``VDD_SW`` 1.83% (12.8 mV in ``u_slice3``), ``VDD`` 1.42%,
  ``VSS`` 1.33%, against 2%.
* levels: the slice's sign-off of AB is SIGNOFF OPEN.
* mutants: 13 of 20 in control logic (14 needed), as in R36.

Power 227.6 mW, cell area 9,278.2 um2 (top only), wire 1.054 m.

The own checks on AC and AB (``make`` targets, SS with 5% derates):

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
``flat-timing``                 FAIL: setup -77.4 ps at SS on 189 endpoints (func, sw_off),
                                the slices' own ``release_valid`` paths; hold -3.6 ps at
                                FF on 9 (the slices' own queue scan input); every boundary
                                class passes setup at SS (broadcast +35.0 ps, admission
                                +94.4, transmit +227.1, credit +247.6, configuration
                                +179.8); shift passes at SS
``clock-insertion``             FAIL: 773.5 ps at ``u_cfg_west.response_data[7]``, skew
                                248.5 ps, 293.8 ps with OCV; slice pins 279.6 to 296.3 ps
                                (Z and Q: 328.2 to 354.1), the slices' window 528.2 to
                                648.0 ps (Z and Q: 608.2 to 738.0), each slice 102.4 ps
                                wide; 875 top sinks outside the window, the farthest
                                185.4 ps from its middle
``utilization``                 FAIL: slice 56.7% (54% within 2 points); SLVT 11.9%, 2.9%,
                                9.0% pass
``scan-shift-slice``, ``-top``  PASS: 8 slice chains of 587 and 588, top chains of 2,470,
                                2,471 and 95 and the 32 slice chains through the ports
                                (18 min at the top)
``upf-check-netlist``           PASS: 1,226 clamps traced to 156 enable copies
``fourstate-cards16-netlist``   PASS, and ``MODEL PASS``: 406 copies matched
``handoff``                     views of both levels (``build/handoff``)
``handoff-boundary``            slice model against flat, below
==============================  ==========================================================

The slices now reach their registers 80 to 90 ps earlier than on Z and Q,
from the trunk's rule (pins 48.6 to 57.8 ps earlier) and the upsized gates.
The top's own registers did not follow: the latest is again a far leaf of
the top's one register tree (section 5), and the top's register tree
spreads wider than Z's.

The slice model against flat timing of its netlist and SPEF on the worst
boundary path of each class in func (``build/handoff/boundary/boundary.txt``;
model less flat, ps):

======  ======  ==============  ======  ======  =====  =======  ========
Corner  Check   Class           flat    model   slack  arrival  required
======  ======  ==============  ======  ======  =====  =======  ========
SS      setup   broadcast       35.0    56.2    21.2   -49.3    -28.1
SS      setup   admission       94.4    99.9    5.5    -5.5     0.0
SS      setup   transmit        227.1   240.1   13.0   -3.8     9.2
SS      setup   credit          247.6   303.9   56.3   -285.8   -229.4
SS      setup   configuration   179.8   183.7   3.9    -3.9     0.0
FF      hold    broadcast       4.9     6.3     1.4    -20.2    -21.6
FF      hold    admission       50.4    54.6    4.2    4.2      0.0
FF      hold    transmit        38.9    54.0    15.1   5.5      -9.6
FF      hold    credit          22.9    31.2    8.3    -31.1    -39.4
FF      hold    configuration   19.4    31.0    11.6   -11.8    -23.3
======  ======  ==============  ======  ======  =====  =======  ========

The model is optimistic on every class at SS setup and FF hold, by up to
56.3 ps (credit setup) and 15.1 ps (transmit hold); an integrator's own
margins must cover that.

9. Stage times
==============

The machine was new, so both levels were built from an empty
build folder. The parts, each stage at its pinned thread count:

=====================================  ==========  ===========
Part                                   time        peak memory
=====================================  ==========  ===========
slice, RTL to GDS (AB)                 56 min      14.5 GB
slice sign-off, beside the top         9 min       \-
top views, RTL to clock tree (AC)      12 min      1.8 GB
top global and detailed routing        40 min      20.7 GB
top ECO rounds 1 and 2                 78 min      26.6 GB
top fill, final database, GDS          1 min       1.5 GB
top sign-off, with the checks beside   72 min      \-
hand-off views, boundary, scan shift   35 min      2.3 GB
=====================================  ==========  ===========

On the critical path that is about 4 h 25 min (slice 56 min, top 131 min,
top sign-off 72 min, boundary comparison 4 min, with the slice's sign-off,
the views, the netlist checks and the scan shift beside the top). These
make targets were run in that order by hand; ``make signoff`` itself was not
timed end to end from a clean checkout, and it runs its parts one after
another, so it would take longer than the sum above on the critical path.

10. What is open after R43
==========================

* The top's DRC on the trunk's width (fixed in the flow at 4c0e418, not yet
  run), the top's register tree (one tree over the die behind a shared
  chain: insertion 773.5 ps, skew 248.5 ps, port registers 149.6 ps from
  their mean), and each slice's own 102 ps spread.
* The slice's ``release_valid`` path (-77.8 ps), whose cause-level fix is
  in the RTL or in the clock of that register.
* Slice slew (70 pins), slice IR (1.04%), slice utilization (56.7%), the
  top's last setup and hold misses (-30.4 ps, -7.1 ps, -1.2 ps) and 4 slew
  pins, and the top draw's control mutants.

11. The trunk at three times the width, to global routing (trial t10)
=====================================================================

After AC's sign-off, the trial top of section 5 was run again from its
placement with the trunk's rule at three times the minimum width
(4c0e418): its global routing ended with no overflow and read -156.1 ps,
TNS -3.29 ns, hold -22.0 ps and 88 slew pins after its second route (with
twice the width: -137.4 ps, -4.12 ns, -56.9 ps and 68). Whether the new
widths pass DRC needs detailed routing and the sign-off deck, which were not
run.
