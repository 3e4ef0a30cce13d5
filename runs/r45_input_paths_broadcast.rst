.. ===========================================================================
.. r45_input_paths_broadcast.rst: top input paths, slice broadcast registers
.. ===========================================================================

===========================================================================
R45 Top input paths placed at their pins, slice broadcast registers
===========================================================================

1. Runs
=======

* AF: ``make -k -j 4 signoff`` at 2f00384 in a copy of run AE's build
  folder, so that every stage whose inputs kept their content was kept (the
  slice of AD, the slice views, the top up to its power grid) and the top
  was made again from placement, with both sign-off runs and the project's
  own checks (sections 2 and 4). The locked limits stood beside the clone, so
  the lock check ran.
* t15: the slice's clock-tree stage and global routing on AD's placement,
  outside the flow, with the broadcast registers moved at the clock-tree
  stage (section 3). Not made.
* t16, then AG: the slice's ECO stage on AD's routed database with the
  broadcast registers moved after the clock split (section 3), made at
  0c7e7bd and taken out again at 1035034. AG is that slice: its stages up
  to detailed routing are AD's, since their inputs did not change.
* t17: the same stage with a buffer for the moved registers, outside the
  flow (section 3). Not made.
* AH: ``make -k -j 4 signoff`` at 5efb87d with AG's slice, the top from
  synthesis on AG's views (section 5).

All at the flow's pinned thread counts (slice eight, top six and twelve for
detailed routing and the ECO rounds, sign-off eight at the slice and ten at
the top).

2. The top's input and output paths placed at their pins
========================================================

Run AE's sign-off missed setup on two port paths whose registers the placer
had put far from their pins:

* ``fcr_valid[2]`` to ``u_credit_route.edge_valid[2]`` (-96.8 ps at SS). The
  pins stand at the west edge (x = 0, y = 58 um); the lane's edge register
  sat at x = 478.6 um beside the lane's strip registers, since the pin is one
  net and the register's loads are several. The input ran 470 um through six
  buffers, 450 ps of the 550 ps that the budget leaves.
* ``scan_out[0]`` from ``u_egress.g_slot[0].beat0[388]`` (-31.3 ps). The top's
  scan ports stand at the east edge, and chain 0 takes the westmost quarter of
  the flops, so its last flop drove the pin over 840 um through 13 repeaters
  against the 400 ps output budget.

Both are fixed in the placement stage (2f00384):

* The registers that capture an ``fcr_*`` pin (16: four lanes' valid and
  card bits) and the gates between are fenced in a box 10 um wide beside the
  pins; the stage stops if the pins reach any other number of registers.
* Each of the four core chains begins on the unfenced flop nearest its
  ``scan_in`` pin and ends on the one nearest its ``scan_out`` pin, both taken
  out of the runs, so that the long links lie between flops, which have the
  whole cycle. A first version took the nearest flops of any kind: they were
  clamp enable copies in the south clamp fence, the repair buffers of their
  scan input joined the fence, and the link read 1,677 ps at placement. The
  ends now exclude fenced flops and lie 127 to 181 um from their pins.

The place stage's stamp did not list ``scan_stitch.tcl``, so a change there
left the stage unmade; it does now.

On AE's floorplan (the same synthesis and slice views) the top's stages read:

=====================================  =========  =========  =========  =========
Top, SS and FF                         AE         AE         AF         AF
                                       WNS (ps)   hold (ps)  WNS (ps)   hold (ps)
=====================================  =========  =========  =========  =========
placement, after repair                -91.7      \-         +4.8       \-
clock tree, after repair               -151.0     +8.9       -35.2      +6.7
global route, after its second route   -129.4     -76.9      -39.4      -24.0
detailed route, violations             0          \-         14         \-
ECO round 1, routed and extracted      -85.3      -12.6      -74.0      -9.7
ECO round 2, routes read again         -107.1     -12.6      -102.8     -9.7
ECO round 2, routed and extracted      -124.2     +3.5       -61.6      +4.4
=====================================  =========  =========  =========  =========

The clock-tree stage trimmed 108 leaves to its target of 568.4 ps (120 in
AE), the top's registers came at 201.1 to 621.0 ps (190.7 to 658.0 ps), and
hold repair there took 12,216 buffers (13,019). The 14 violations that
detailed routing left were gone after the first ECO round, which routes the
whole top again. The worst path after both rounds was a third port path of
the same kind: ``frx_valid`` (west edge, y = 29.6 um) into the egress
occupancy count, whose registers sat at x = 320 um beside the receive stage
(section 5).

Stage times of AF (``reports/runtimes.txt``, GNU time), with the slice trial
t16 running beside it during the ECO rounds: placement 147 s, clock tree
195 s, global route 468 s, detailed route 1,933 s (21.4 GB), ECO rounds
2,318 s and 2,488 s (26.0 GB).

3. The slice's broadcast registers (t15, t16)
=============================================

Every path that missed setup in the slice of AD (-77.8 ps on 43 endpoints)
started at one of three registers that each launch into over 1,000
registers through a buffer tree: ``u_ingress.release_valid`` and
``release_index`` into the remaining-copy counts, and ``phase`` into both
banks' controls. They sit on the free tree. The counts sit behind their
clock gate, whose upsized cell clocks them early. In AD's sign-off,
release_valid's clock came at 383.4 ps, behind a buffer that the ECO's clock
split had put in front of its leaf, and that of ``remaining[243]``, its worst
load, came at 292.6 ps.

Each such register is now moved up its own branch, never past a clock gate,
to the first net whose driver's clock comes no later than the earliest tenth
of its loads. The move applies only where the register is clocked more than
5 ps after that point. A register may then launch up to a stage before its
loads. These paths run through three or more buffer stages, and hold repair
follows.

* t15 moved them at the clock-tree stage, on that stage's estimates: the
  loads' earliest tenth read 323.4 ps there, and the registers went to 299.9
  to 347.4 ps. After global routing, the counts on the critical paths came at
  292.3 ps and ``release_index[0]`` at 326.9 ps. Global routing's second
  route read -132.2 ps (TNS -2,619.1 ps), against AD's -114.0 ps (-931.2 ps),
  so the stage's estimates of the gated branch are too far from the routes
  to aim by. Not made.
* t16 moves them in the ECO stage, after the clock split and on the routed
  database's extraction. A first run of it overwrote the stage's saved
  placement, which the script keeps in a variable of the same name, so every
  cell counted as moved, 37,324 nets lost their wires, and detailed routing
  stood at 5,226 violations after eight passes; it was stopped. With its
  names prefixed, the ECO edited 2,621 nets (AD: 2,555):

=========================================  ========  ========  ===========
Register (t16, ECO stage, SS)              loads     before    after (ps)
=========================================  ========  ========  ===========
``u_ingress.release_valid``                1,035     376.4     299.2
``u_ingress.release_index[0..7]``          1,026     371.9     299.2 to 303.5
                                                     to 376.7
``u_ingress.phase``                        1,304     363.5     332.5
=========================================  ========  ========  ===========

The earliest tenth of the loads read 332.7 to 333.1 ps. The ECO's figures
(``reports/12_eco.txt``):

=====================================  ==================  ==================
Slice ECO on AD's routes               AD                  t16 (AG)
=====================================  ==================  ==================
extracted, after the clock split (ps)  -135.7              -135.7
after the broadcast move (ps)          \-                  -96.8, hold -32.4
repaired, before legalisation (ps)     +10.3, hold +10.0   +12.7, hold +10.0
routed and extracted: setup (ps)       -77.8               -64.2
total negative slack (ps)              -1,239.4            -753.8
hold at FF (ps)                        -3.6                -5.8
pins over the slew limit at SS         70                  51
=====================================  ==================  ==================

No path from the three registers is the worst any more. The worst is
``u_ingress.remaining[578]`` to ``bank0_write_index[1]``, the free-buffer pick
through ten gates in RVT (-64.2 ps), with the counts' register launching at
340.5 ps. This was made as 0c7e7bd, and AG is this slice.

AG's sign-off (run inside AH's make) gave SIGNOFF FAIL, 24 passed. Setup
was -64.2 ps on 39 endpoints, hold -5.8 ps at FF on 3 (an SRAM's data input),
and 51 slew pins at SS. The clock check failed, where AD passes it. The moved
registers hang on a mid-tree net whose driver stands far from them, and
their clock pins saw 106.1 ps of slew at TT against 60 ps (6 pins). The
added wire also made a port register of that net, ``u_tx.ftx_first``, 53.7 ps
from the mean against 50 ps.

t17 gave the moved registers of each net a BUFx8 of their own at their
centre, and chose the net allowing 30 ps for that stage. The buffers took
more than that (release_valid came at 352.5 ps, four index bits at 346 to
347 ps, three at 302 ps, phase at 355.3 ps). The ECO ended at -76.1 ps (TNS
-2,799.1 ps), with hold -30.1 ps at FF into ``phase`` from a scan neighbour
and 59 slew pins, no better than AD. The move was taken out of the flow
(1035034), and the slice is AD's again. Both attempts stay listed under the
slice's slack.

4. Sign-off of AF and the project's own checks
==============================================

``make -k -j 4 signoff`` ran every part this time: after the two sign-off
runs (the slice's is AD's again, SIGNOFF OPEN with 25 passed now that the
lock check runs), the checks that read them and the boundary comparison ran
inside the make (7928e79, first exercised here). The make took 3 h 24 min 51 s
from detailed routing on (the earlier stages kept), peak 26.6 GB, and exited
with an error only for the verdicts and the checks that fail (flat timing,
insertion, utilization).

The top's sign-off gave SIGNOFF OPEN with 24 checks passed: every check that
fails has its pending row (mutants, slack, clocks, electrical, levels).

=====================================  ==================  ==================
Top sign-off                           AE (R44)            AF
=====================================  ==================  ==================
setup at SS (ps)                       -96.8 on 6          -22.6 on 2
output setup at SS (ps)                -31.3               met
hold at FF (ps)                        -2.3 on 4           +0.6
setup, hold at TT (ps)                 -3.6, met           +99.3, +13.5
port registers from mean, SS (ps)      94.7 (53 over)      61.3 (215 over)
port registers from mean, TT (ps)      74.8 (23 over)      50.7 (5 over)
port registers from mean, FF (ps)      64.2 (22 over)      within 50
clock slew at TT (ps)                  51.1                54.1
slew pins at SS                        3                   1
DRC, judged markers                    0                   0
IR drop VDD_SW, VDD, VSS (%)           1.83, 1.41, 1.33    1.83, 1.84, 1.75
power (mW)                             228.0               228.5
top cell area (um2)                    9,127.8             9,304.4
control mutants                        13 of 20            13 of 20
=====================================  ==================  ==================

The setup miss left is ``frx_valid`` into ``u_egress.occupancy[3]`` and
``[2]``. The port registers' spread narrowed at TT and FF, but at SS the
mean rose to 571.7 ps and the north clamp enable copies, which the tree
balances to their own mean (556.7 to 570.2 ps at the clock-tree stage), came
at 510.3 ps; 215 registers lie over 50 ps from the mean, most of them within
a few ps of it. The top's VDD drop rose to 1.84% at the trimming repeaters
near x = 311 um, still inside its 2.0% share.

The project's own checks on AF and AD (``make.log``):

* scan shift of every chain on both netlists, the four-state runs on the RTL
  and both netlists with every copy matched to the reference model, and the
  UPF check on the RTL and the netlists: all pass; every bad-input case was
  rejected (``FOURSTATE CASES PASS``, ``CHECKS CASES PASS``);
* flat timing: setup -77.4 ps at SS on 170 endpoints, all inside the slices
  (AD's ``release_valid`` paths), hold -3.6 ps at FF on 10 (the slices' scan
  input of ``u_queue.g_card[7].entries[25]``); shift at SS passes;
* insertion 701.2 ps (AE: 740.7) at ``u_egress.access_address[1]``, skew
  165.1 ps (209.5) and 223.9 ps with OCV (268.2); the slices' window is 536.1
  to 651.0 ps, with 608 top sinks outside it (122) but the farthest 107.7 ps
  from its middle (152.0);
* the clamp strip's drop passes (1.27% at most); utilization fails on the
  slice's 56.7%, SLVT 11.9%, 3.1% and 9.1%;
* the boundary comparison: every class passes setup at SS flat (admission
  +54.8 ps, -4.8 ps in AE); broadcast hold at FF reads -3.4 ps flat against
  +7.7 ps from the slice's model, and transmit setup at FF 394.2 ps flat
  against 385.7 ps from the model, the only class where the model is not the
  more pessimistic.

5. Run AH: the occupancy count placed between its pins
======================================================

The egress occupancy count and ``frx_ready`` take ``frx_valid`` (west edge,
y = 29.6 um) and ``tm_ready`` (south edge, x = 216.9 um) through their update
logic in the same cycle. Their registers sat at x = 320 um beside the receive
stage. 5efb87d fences the five registers in an 8 x 6 um box halfway between
the two pins, at (108.5, 14.8) um; the stage stops if the box meets a macro
or if another number of registers matches.

AH is ``make -k -j 4 signoff`` at 5efb87d in a folder that held only AG's
slice. The slice's stages were kept and its views rebuilt, and the top was
made from synthesis on AG's views. Since AG's slice was taken out again
(section 3), AH's slice is not the flow's; the top's stages read:

=====================================  =========  =========  =========  =========
Top, SS and FF                         AF         AF         AH         AH
                                       WNS (ps)   hold (ps)  WNS (ps)   hold (ps)
=====================================  =========  =========  =========  =========
placement, after repair                +4.8       \-         +9.0       \-
clock tree, after repair               -35.2      +6.7       +12.5      +8.4
global route, after its second route   -39.4      -24.0      -89.3      -23.5
detailed route, violations             14         \-         9          \-
ECO round 1, routed and extracted      -74.0      -9.7       -19.0      -4.9
ECO round 2, routes read again         -102.8     -9.7       +3.1       -9.4
ECO round 2, routed and extracted      -61.6      +4.4       -3.4       +1.8
slew pins after the ECO rounds         1          \-         2          \-
=====================================  =========  =========  =========  =========

The top was synthesized again on AG's views, so its netlist differs from
AF's, and its global route read worse. After the first ECO round the
occupancy count still missed by 19.0 ps, through four hold buffers that the
input's hold repair had put at the pin. After the second round the one path
left is ``ahb_hsize[1]`` into an AHB register of the ``hclk`` domain (-3.4
ps). The clock-tree stage trimmed 187 leaves to 567.4 ps and put the top's
registers at 199.4 to 619.8 ps, with 11,788 hold buffers. Stage times:
placement 421 s, clock tree 314 s, global route 594 s, detailed route
1,908 s (20.9 GB), ECO rounds 2,281 s and 3,565 s (26.4 GB), the second
beside the slice trial t17.

AH's sign-off started at 18:27. It was stopped unfinished,
32 minutes in, after these checks had finished: slack met in every mode and
corner (setup +10.6 ps at SS, hold +1.8 ps at FF, shift +399.6 ps), and its
only item that failed was the stale pending row for the top's slack. Slew
had 2 pins over at SS (342.1 ps at ``place17686/A``). Mutants stood at 13 of
20 control. Placement, LVS, parasitics, corners, crossings, equivalence,
the bench and gate simulation passed. Clocks, power, IR, DRC, routing, sdc
and the own checks were not run.

6. Open items
=============

* No run is made of the flow as it now stands (the top of 5efb87d on AD's
  slice): AF lacks the occupancy fence, and AH has it on AG's slice, which
  was taken out. The next ``make -k -j 4 signoff`` gives that run.
* Top setup: AF's sign-off misses by 22.6 ps on ``frx_valid`` into the
  occupancy count. With the fence, AH's sign-off meets setup and hold in
  every mode, on the trial slice's views; the row stays until a run of the
  flow as it stands shows it.
* Port registers: 61.3 ps from the mean at SS and 50.7 ps at TT on AF, against
  50 ps. The leaves are trimmed on the clock-tree stage's estimates, and the
  post-route ECO's clock splits (365 buffers on 87 nets in AF's first round)
  add a stage to some sinks of a leaf and not to others.
* Slice setup -77.8 ps on the release class: pre-decoding it in RTL (t14,
  R44), moving its registers at the tree (t15) and in the ECO (AG, t17) each
  failed on another check or gave no gain (section 3). Slice hold -3.6 ps,
  IR drop, slew and utilization stand as in R44.
* Flat insertion 701.2 ps and skew 165.1 ps (AF on AD), bound by the
  slice's own latency and 102.4 ps spread.
* The top draw's control mutants: 13 of 20, unchanged.
