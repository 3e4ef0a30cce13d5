.. ===========================================================================
.. r42_eco_rounds_top_eco.rst: second slice ECO round, top post-route ECO
.. ===========================================================================

==========================================================================
R42 A second slice ECO round in the flow; a post-route ECO stage at the top
==========================================================================

1. Runs
=======

* Q: the slice from a clean checkout on a new machine, ``make slice-gds``
  at eight threads: stages 1 to 12 at 2667d90, which repeat run P of R41,
  then the new stage 12b (the second ECO round, 20ced37) and the hand-off
  database and GDS.
* t1: a trial top in a folder outside the flow's, from RTL at 20ced37 on
  Q's clock-tree views (``SLICE_VIEWS_FROM=cts``), at six threads, to
  global routing; then the flat insertion script on its clock-tree
  database (``make clock-insertion-cts``), and the new ECO stage on its
  global-routing database, with the global router's parasitics in place
  of an extraction, as a test of the script (section 4).
* Z: the top from RTL at 3b35ad4 on Q's routed views, ``make top-gds`` at
  six threads and twelve for detailed routing and the ECO stage (section 5).
* Flat timing, flat insertion and utilization (``make flat-timing``,
  ``clock-insertion``, ``utilization``) on the two sign-off runs' outputs,
  beside the top's sign-off.
* CI on a clean clone of 5a2854b: CI PASS in 990 s, beside Z's detailed
  routing.
* Sign-off: ``signoff run`` on Q (``make signoff-slice``, eight cores) and
  on Z (fourteen cores), each in its own output folder.

2. The slice's second ECO round (stage 12b)
===========================================

The first round's repair meets on estimates (+11.6 ps) and its routes read
-107.1 ps (R41, run P). R41's trial of a second round, on the first
round's extraction, reached -74.7 ps. Stage 12b (20ced37) runs the same
script, ``flow/slice/eco.tcl``, on the first round's database, with the
extraction that the first round writes after its ``write_db`` as its
starting parasitics; ``final.tcl`` reads its database.

Q repeats P figure for figure in its first round and R41's trial in its
second (``build/mcr_slice/reports/12_eco.txt`` and ``eco2/reports/12_eco.txt``):

================================  =========  ==========  =========  =========
Q, ECO rounds at SS / FF           WNS (ps)   TNS (ns)    hold (ps)  slew pins
================================  =========  ==========  =========  =========
routes, extracted                   -309.1      -46.4       -56.0       457
round 1: clock split (77 on 21)     -183.4      -15.1       -25.4       451
round 1: repaired (estimates)        +11.6        0.0       +10.0         1
round 1: routed and extracted       -107.1       -3.69      -15.8        35
round 2: clock split (11 on 5)      -107.1       -3.69      -15.8        35
round 2: repaired (estimates)        +10.3        0.0       +10.1         0
round 2: routed and extracted        -74.7       -2.83      -11.6        32
================================  =========  ==========  =========  =========

Stage times and peak memory (``build/mcr_slice/reports/runtimes.txt``);
the trial top t1 ran beside stages 11 and 12 at six threads, which
slowed them against P (961 s and 1,274 s in R41):

=============  ======  ==========
stage          s       peak MB
=============  ======  ==========
1_synth        85      493
2 to 7         44      448
8_place        203     935
9_cts          89      1,132
10_groute      161     1,869
11_route       1,672   13,357
12_eco         1,797   14,478
12_eco2        1,480   14,418
13_final, GDS  3       212
=============  ======  ==========

Sign-off on Q (``make signoff-slice``, 497 s at eight cores) reads
SIGNOFF FAIL with 24 checks passed, DRC, LVS, routing, equivalence,
gate-level simulation and mutants among them:

* slack: setup -74.7 ps at SS on 106 of 10,552 endpoints (2.83 ns),
  ``u_ingress.release_valid`` to ``u_ingress.remaining[224]``; hold
  -1.6 ps at SS and -0.03 ps at FF on one endpoint, the ``bc_data[113]``
  input into ``u_ingress.write_data[113]`` (P: -107.1 ps on 129, hold
  -15.8 ps at FF on 50).
* electrical: 32 pins over the slew limit at SS, 8 at TT, 4 at FF, worst
  360.9 ps at ``_47493_/A1`` (P: 35 at SS, none at TT or FF).
* ir: VDD 1.03% (7.22 mV at ``clkbuf_0_clk_regs``, 109.9, 51.0 um), VSS
  0.98%, against the slice's 0.4% share; not worked on in this record.
* clocks, which P passed: port registers up to 53.8 ps from their mean at
  SS against 50 (``u_ingress.write_data[84]`` at 407.0 ps, mean 353.2;
  25 of 1,151 over). The second round split ``clknet_2_0_0_clk_regs``
  again (63.2 ps at its slowest sink, five buffers), which puts a second
  split buffer ahead of part of the register tree; the first round had
  split the same net already. A new pending row holds it. The fix, not yet
  made: the split leaves alone a net that a round has split, and the port
  registers' leaves stay at one depth.

3. Flat insertion on a clock-tree database (t1)
===============================================

``make clock-insertion-cts`` on t1's clock-tree database and Q's (placement
estimates, SS with 5% OCV, ``build``-external folder): insertion 682.3 ps at
``u_regs.egress_empty_seen`` (limit 600), skew 139.5 ps and 202.0 ps with
OCV (limit 100). The slice clock pins arrive at 273.0 to 277.0 ps (4.0 ps
apart), each slice's registers spread 91.0 ps, and 834 top sinks lie
outside the slices' window of 542.8 to 637.9 ps, the farthest 91.9 ps from
its middle; hclk passes (228.0 ps, skew 14.2 ps). R31's routed figures were
954.6 ps and 483.4 ps. With the top registers inside the slices' window,
the skew would still be the slices' own spread, 91 ps before OCV: the
insertion limit now rests on the top's late registers, the skew limit on
the slice's tree.

4. The top's ECO stage, and its test on t1
==========================================

``flow/top/eco.tcl`` (stage 10b, between detailed routing and fill) reads
the routed database and its extraction, which ``flow/slice/extract.tcl``
writes in a session of its own, and then:

1. splits every clock net whose slowest sink is over 60 ps at SS, as the
   slice's stage does, except the trunk: a net that reaches a port, a
   slice or a ``clkbuf_trunk_*`` or ``clkbuf_north_*`` buffer is left
   alone;
2. repairs slew (``repair_design``), then splits each signal net still over
   288 ps (90% of the limit) by location, in groups of up to 60 um, and
   gives a net whose sinks all lie near its driver one buffer for all of
   them;
3. repairs setup (10 ps margin) and hold (10 ps margin, 40% buffer
   allowance, only where setup allows), as global routing does;
4. moves repair cells off the slices, lets only new and resized cells move
   in legalisation, removes the wires of the edited nets and their
   neighbours', routes those globally, then removes every signal wire and
   routes the whole top again on the guides, with no cap on the router's
   iterations; writes ``10_eco.odb`` and extracts it again for its report.

Its procedures are in ``flow/eco_lib.tcl``; the slice's stage still carries
its own copies of the clock split, the legalisation and the router retry,
since changing its script would have rerun stage 12 of Q. That duplication
is open.

On t1, with the global router's parasitics in place of an extraction, two
faults were found and fixed before Z reached the stage:

* ``repair_design`` found 46 nets over the slew limit, added one buffer and
  left 108 pins over (its own estimate of the nets it edits is placement's,
  not the routes'). The signal-net split took them to 51.
* Reading the parasitics again after the splits, as the slice's stage does,
  gave each split net, which keeps its name, the wire of the whole net
  before the split: a scan net of ``u_clamp_north2`` read 482.7 ps at its
  driver after its split as before it, and 72.3 ps from the estimate. The
  top's stage reads the extraction once, before any edit. The 51 pins left
  were nets whose sinks all lie within 20 um of a weak driver (a scan
  flop's QN driving a wire buffer); one buffer for all their sinks took
  the count to 0.

On t1 the stage's clock split took 478 buffers on 133 nets; its repair met
hold (+10.0 ps) but not setup (-120.0 ps, the ``scan_out[0]`` output from
``u_credit_route.g_lane[3].card_pipe[1]``). Its detailed route, from
scratch since t1 had no detailed routes, went from 23,541 to 972
violations in eight iterations and was stopped to leave memory to Z.

5. The top rebuilt on Q's views (Z), with its ECO stage
=======================================================

Stage times and peak memory (``build/mcr_top/reports/runtimes.txt``):
views 111 s (three corners, 0.9 GB each), synthesis 49 s, floorplan to
grid 54 s, placement 241 s (1.2 GB), clock trees 231 s (1.8 GB), global
routing with repair 561 s (3.7 GB), detailed routing 2,363 s at twelve
threads (20.9 GB; the CI run and, early on, the slice's sign-off ran
beside it), the ECO stage 41 s of extraction and 2,346 s at twelve
threads (24.7 GB), fill and hand-off 30 s.

After the tree the slice pins are clocked at 268.5 to 271.8 ps, the top's
registers from 210.3 to 765.2 ps, the north clamp copies at 586.4 to
601.5 ps (638 clock buffers). Global routing at SS: -102.4 ps, TNS
-3.09 ns, hold -96.2 ps, 312 slew pins; repaired -96.6 ps, -0.19 ns,
+10.0 ps, 9; routed again -121.9 ps, -0.81 ns, -53.5 ps, 66. The detailed
router ended with no violation (Y of R41 kept one).

The ECO stage (``build/mcr_top/reports/10_eco.txt``):

==================================  =========  ==========  =========  =========
Z, ECO stage at SS / FF              WNS (ps)   TNS (ns)    hold (ps)  slew pins
==================================  =========  ==========  =========  =========
routes, extracted                      -42.0      -0.74       -68.0       217
clock nets split (375 on 98)           -83.9      -1.16       -54.4       215
slew repaired (repair_design)          -69.4      -1.10       -54.4        20
signal nets split (190 on 174)         -68.0      -1.01       -54.4         0
repaired (estimates)                   -43.3      -0.08       +10.0         0
routed again (0 violations), extracted -42.6      -0.15       -18.9        42
==================================  =========  ==========  =========  =========

9,264 nets were edited or neighbours of an edited cell; the router's
iterations went from 12,961 violations to none. After the stage the worst
setup paths are input ports into port registers (``fcr_valid[3]`` into
``u_credit_route.edge_valid[3]``, -42.6 ps; ``tm_ready`` into the enable of
``u_egress.u_tm_gate``, -41.7 ps), whose budgets count from the port
registers' clock mean, and the worst hold paths are between egress slot
registers (``u_egress.g_slot[2].beat1[23]`` to ``g_slot[0].beat1[23]``,
-18.9 ps at FF), which the repair met on estimates (+10.0 ps).

6. Flat timing on Z and Q
=========================

``make flat-timing`` on the sign-off runs' netlists and SPEF (both levels
linked flat in OpenSTA, each slice's SPEF by path):

======  ======  =========  ==========  =====  =========  ==========  =====
mode    corner  setup ps   setup TNS   fails  hold ps    hold TNS    fails
======  ======  =========  ==========  =====  =========  ==========  =====
func    SS        -74.3    -11,235.1    429       9.4         0.0      0
func    FF         87.6          0.0      0     -18.9      -793.5    206
sw_off  SS        -74.3    -11,235.1    429       9.4         0.0      0
sw_off  FF         87.6          0.0      0     -18.9      -793.5    206
shift   SS        428.1          0.0      0       9.4         0.0      0
shift   FF        611.1          0.0      0     -18.9      -793.5    206
======  ======  =========  ==========  =====  =========  ==========  =====

The worst setup paths are the slice's own (``u_sliceN/u_ingress.release_valid``
to ``remaining[224]``, -74.3 ps in each of the four slices, as in the
slice's sign-off); the worst hold path is the top's own egress slot path
(-18.9 ps). Every boundary class passes setup at SS in func: broadcast
+40.0 ps, admission +116.9 ps, transmit +216.8 ps, credit +310.8 ps,
configuration +158.7 ps. R31 read -622.6 ps (configuration) and -94.2 ps
(admission) at these boundaries, and hold -210.3 ps on 3,168 endpoints.

7. Flat clock insertion on Z and Q
==================================

``make clock-insertion`` (SS, 5% OCV, the sign-off runs' netlists and
SPEF):

* clk insertion 747.3 ps at ``u_cfg_west.next_valid[0]`` (limit 600; R31:
  954.6 ps); skew 203.8 ps, 255.3 ps with OCV (limit 100; R31: 483.4 and
  533.8 ps).
* The slice clock pins arrive at 328.2 to 354.1 ps (25.9 ps apart, plan
  20). At the tree, with estimates, they were 268.5 to 271.8 ps: the routed
  trunk adds 60 to 82 ps. R31's routed pins were 369.7 to 545.7 ps.
* Each slice's registers spread 103.1 ps (plan 30), and the slices' window
  is 608.2 to 738.0 ps: the slices' own latest registers are past the
  600 ps limit, so the insertion limit cannot be met by the top's
  registers alone. 1,205 top sinks lie outside that window, the farthest
  129.7 ps from its middle.
* hclk passes: 241.1 ps, skew 19.5 ps, 38.4 ps with OCV.

On t1's clock-tree database with estimates (section 3) the same script
read 682.3 ps and 139.5 ps: routes add about 65 ps to insertion and 64 ps
to skew. What is left is the trunk's routed delay and, above all, the
depth of the slice's own tree (about 280 ps from its pin to its first
registers and 103 ps of spread); the derivation of both that the plan
asks for is not yet made.

8. The top's whole sign-off on Z
================================

``signoff run signoff/mcr_top.toml --record -j 14`` took 4,759 s (LVS at
1,287 s, DRC at 2,210 s, IR at 3,270 s, the routing check last at
4,747 s), with the flat scripts of sections 6 and 7 and the utilization
script beside it. It reads SIGNOFF FAIL with 23 checks passed:

* routing passes every item; the run fails only on the pending row of
  Y's router violation, which Z no longer has (``nothing fails under the
  pending row mcr_top:routing``). The row is removed after the run.
* DRC and LVS pass, as on Y; IR passes: VDD_SW 1.82% (12.8 mV at
  ``u_slice3``), VDD 1.41%, VSS 1.33% against the top's 2.0% share.
* clocks: the clock slew item now passes (Y: 171.7 ps at TT on 256 pins);
  the port registers sit up to 110.4 ps from their mean at SS (22 of
  1,851 over 50 ps; ``u_credit_route.g_lane[0].card_pipe[2]`` at
  701.7 ps, mean 591.4), 102.4 ps at TT and 99.1 ps at FF (Y: 210.7 ps).
* slack, in func, sw_off and shift alike: setup -14.2 ps at SS on 3 of
  22,700 endpoints (21 ps in all), ``u_egress.first_partial[13]`` into the
  enable of ``u_egress.g_slot[2].u_beat1_gate``; output setup -34.9 ps on
  ``scan_out[0]``; hold -5.5 ps at TT on 5 and -18.9 ps at FF on 172
  endpoints (0.79 ns in all), egress slot scan inputs (Y: -37.5 ps,
  -56.8 ps, -53.8 ps on 698).
* electrical: 42 pins over the slew limit at SS, 1 at TT and 3 at FF,
  worst 351.9 ps at ``wire51474/A`` (Y: 217, 21 and 9, worst 538.9 ps).
* mutants: 26 of 30 (passes) and 13 of 20 in control logic, as in R36.
* levels: the slice's sign-off of Q reads SIGNOFF OPEN.

Utilization (``make utilization`` on the two runs): the slice is at 56.3%
of its core less the macros after two ECO rounds, 0.3 points outside the
band of 54% within 2; SLVT 11.8% (slice), 2.5% (top), 8.6% (chip).

9. Pictures
===========

``img/r42_slice_map_q.png`` (``make slice-map`` on Q) and
``img/r42_top_map_z.png`` (``make top-map`` on Z): logic grey, flops blue,
clock cells red, SRAMs navy, the slices cyan and clock wires orange.

10. Open after this record
==========================

* The slice's clock split is to leave alone a net that a round has split
  and keep the port registers' leaves at one depth (section 2), and the
  slice's stage is to use ``flow/eco_lib.tcl`` (its copies are duplicates
  of the library's procedures); neither was run here.
* The slice's ECO re-reads its extraction after its clock split, which
  gives each split net its old, whole wire (section 4); the top's stage
  does not. Not yet changed in the slice's script.
* The top's hold repair meets on estimates and loses 29 ps on the new
  routes; a second top round, like the slice's, was not tried.
* Clock insertion and skew (section 7), the port registers of both levels,
  the slice's IR drop and the top's control mutants stay open.
* One clean ``make signoff`` was not timed end to end; on this machine the
  slice to GDS took 1 h 43 min with the trial top beside it, the top to
  GDS 1 h 40 min with CI and the slice's sign-off beside it, and the top's
  sign-off 79 min at fourteen cores.
