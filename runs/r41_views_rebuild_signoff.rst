.. ===========================================================================
.. r41_views_rebuild_signoff.rst: wired slice views, ECO clock split, rebuild
.. ===========================================================================

==========================================================================
R41 Slice views with wires, ECO clock split; both levels rebuilt and run
==========================================================================

1. Runs
=======

* Analyses on run M of R40 (the routed slice) and on early top runs, each
  a script that reads a database and writes no layout: the slice's clock
  slews at TT, the slice views' register arrivals, and the top's clock and
  worst paths (sections 2 and 3).
* sliceP: the flow at 4c4ca6f from M's routed database through the ECO
  stage and GDS, at eight threads.
* topW and topX: the top from R40's placement of U2 (W) and from RTL at
  45290f9 (X), on run M's corrected views, at six threads, to global
  routing (section 4). Their folders, and run V (U2's routed top through
  sign-off's LVS), were lost with the machine that ran them; their figures
  below are those read from their reports before that.
* P: the slice from a clean checkout at 8f9afd2 on a new machine, every
  stage at eight threads (``make slice-gds``). It repeats sliceP figure for
  figure (section 5).
* eco2: a second round of the ECO stage on P's ECO database, at eight
  threads, written outside the flow's folder (trial, section 5).
* Y: the top from RTL at b69222b on P's routed views, at six threads and
  twelve for detailed routing (``make top-gds``), section 6.
* Sign-off: ``signoff run`` on P (``make signoff-slice``, eight cores) and
  on Y (fourteen cores), each in its own output folder (sections 5 and 6).

2. The slice views had no wires
===============================

``flow/views/slice_lib.tcl`` ran OpenRCX on the routed slice but never
read the result back: ``extract_parasitics`` fills the database, and the
timer reads parasitics only from ``read_spef`` or from an estimate. Every
routed view of R33 to R40 therefore timed the slice's clock tree and its
boundary paths with no wire. Read on run M, the mean register clock arrival
in the SS view was 201.0 ps; with the extraction read back it is 315.3 ps
(FF 125.0 to 204.2 ps, TT 151.2 to 242.6 ps). The early views written from
the clock-tree database with estimated parasitics, on which R39 and R40
balanced the top, had 260.2 ps.

Fix (6fb38bf): the script extracts, writes the SPEF and reads it back, then
counts the drivers that have no parasitics and stops when more than 1% of
them lack any (46 of 38,303 on M, 46 of 36,454 on P: the tie cells and
the unconnected scan-out drivers). A CI case (``ci-views-case``) runs the
script on the unrouted placement, where nearly every driver lacks wires,
and expects the refusal; on that input the script stopped with "33162 of
33164 drivers have no parasitics".

3. Clock nets split in the ECO stage
====================================

On M's routes the slowest clock nets at TT were clknet_2_3_0_clk_regs
(338 ps at its far sinks, 13 sinks in a 126 x 69 um box), three third-level
nets of the queue's gated tree (174, 114 and 107 ps) and the read lane's
gated net behind an ICGx1 (105 ps). The tree builder had balanced these
on estimates; on routes their far sinks are both late and slow.

The ECO stage (4c4ca6f) now, after reading the extraction, splits each clock
net whose slowest sink exceeds 60 ps at SS: the sinks are bisected by
location until a group spans at most 30 um of half-perimeter, and each
group further than 12 um from the driver gets a buffer (BUFx12f_SL for
more than eight sinks, BUFx8_SL otherwise) at its centre, or halfway for a
lone sink. The new nets are clock nets, and the stage times them on
estimates and the old extraction before its repair.

================================  =========  ==========  =========  =========
Run M's routes (12_eco.txt)        WNS (ps)   TNS (ns)    hold (ps)  slew pins
================================  =========  ==========  =========  =========
extracted                           -309.1      -46.4       -56.0       457
clock nets split (77 on 21 nets)    -183.4      -15.1       -25.4       451
repaired, before legalisation        +11.6        0.0       +10.0         1
routed and extracted again          -107.1       -3.69      -15.8        35
================================  =========  ==========  =========  =========

The hold repair placed 512 buffers, against 2,435 on M without the split
(R40). The rows are P's; sliceP's report holds the same figures.

4. The receive clock gate at the top (topW, topX)
=================================================

On R40's placement of U2 with the corrected views, the top's tree reached
-260.2 ps after the tree and -226.5 ps at its second global route (topW).
The worst check was the enable of ``u_egress.u_rx_gate``: its enable came
from ``accept``, a function of the ``frx_valid`` pin, whose budget counts
from the port's reference, 661 ps, against the gate's clock at 362 ps.
The gate now opens on ``frx_ready | reset`` (45290f9), both registers; the
gated registers load only on ``accept``, so the clock gate's pulse only
widens and the function is unchanged. The top testbench passes 16 of 16;
the top's mutants on the new RTL catch 26 of 30 and 13 of 20 in control
logic, as before (1,477 s at two jobs).

Run topX (RTL at 45290f9 on M's corrected views): placement -89.0 ps at
SS, after the tree -150.8 ps and hold -83.2 ps with the slice pins clocked
at 273.2 to 276.2 ps; second global route -127.6 ps, TNS -6.5 ns, hold
-54.2 ps, 114 slew pins, the rx gate's check gone. Its detailed route was
stopped when the machine was replaced.

5. The slice rebuilt (P), sign-off, and a second ECO round (eco2)
=================================================================

P ran from a clean checkout on a new machine. Stage times and peak memory
(``build/mcr_slice/reports/runtimes.txt``):

=============  ======  ==========
stage          s       peak MB
=============  ======  ==========
1_synth        65      490
2 to 7         33      449
8_place        141     934
9_cts          74      1,132
10_groute      114     1,868
11_route       961     12,737
12_eco         1,274   14,205
13_final, GDS  1       210
=============  ======  ==========

The slice's whole sign-off on P (``make signoff-slice``, 412 s at eight
cores) reads SIGNOFF FAIL, with 24 checks passed (DRC, LVS, routing,
equivalence, gate-level simulation and mutants among them) and these
items open:

* slack: setup -107.1 ps at SS on 129 of 10,552 endpoints (3.69 ns),
  ``u_ingress.release_valid`` to ``u_ingress.remaining[115]``; hold -15.8 ps
  at FF on 50 endpoints (read beat data into the transmit scan inputs),
  -8.3 ps at TT on 11.
* electrical: 35 pins over the slew limit at SS, worst 373.9 ps; none at TT
  or FF.
* ir: VDD 1.04% (7.28 mV at clkbuf_0_clk_regs, 109.9, 51.0 um), VSS 0.99%,
  against the slice's share of 0.4%.
* clocks: the check passes on P, and fails only on its pending row, which
  this record removes (M: 174.2 ps of clock slew at TT, port registers up
  to 122.4 ps from the mean).

The worst setup path starts at a register clocked at 395.7 ps and ends at
one clocked at 314.0 ps; its BUFx3 drives 53 fF with slews of 205 to
226 ps, sized by the repair on estimates before the routes changed.

eco2 ran the ECO stage once more on P's ECO database (1,471 s, 14.6 GB):

===========================  =========  ==========  =========  =========
eco2 (trial)                  WNS (ps)   TNS (ns)    hold (ps)  slew pins
===========================  =========  ==========  =========  =========
P after its ECO stage          -107.1      -3.69       -15.8        35
clock nets split (11 on 5)     -107.1      -3.69       -15.8        35
repaired, before legalisation   +10.3       0.0        +10.1         0
routed and extracted again      -74.7      -2.83       -11.6        32
===========================  =========  ==========  =========  =========

A second round gains 32 ps. Each round meets on estimates and loses most
of it on its new routes, so further rounds converge slowly; the round is
not in the flow.

6. The top rebuilt on P's views (Y), and its sign-off
=====================================================

Stage times and peak memory (``build/mcr_top/reports/runtimes.txt``):
views 89 s (three corners, 0.9 GB each), synthesis 37 s, floorplan to grid
43 s, placement 146 s (1.2 GB), clock trees 194 s (1.8 GB), global routing
with repair 422 s (3.6 GB), detailed routing 1,673 s at twelve threads
(21.0 GB), fill and hand-off 24 s.

After the tree the slice pins are clocked at 274.6 to 276.5 ps, the top's
registers from 215.4 to 757.6 ps, and the north clamp copies at 592.0 to
607.4 ps (637 clock buffers). Global routing (``9_groute.txt``):

==============================  =========  ==========  =========  =========
Y, global routing at SS          WNS (ps)   TNS (ns)    hold (ps)  slew pins
==============================  =========  ==========  =========  =========
first route                       -168.7      -10.12      -164.1       240
repaired                          -167.6       -0.23        +3.8        12
routed again                      -166.2       -0.81       -66.9        81
==============================  =========  ==========  =========  =========

The detailed router ended with one violation (a 15 nm M3 spacing to VDD at
368.1, 47.8 um). Sign-off on Y, with fourteen cores:

* DRC passes every judged rule on the 289 windows drawn (the deck's
  markers lie in 17 rules that stock blocks break too), and LVS passes
  every item: their pending rows are removed.
* slack, in func, sw_off and shift alike: setup -37.5 ps at SS on 25 of
  22,700 endpoints (0.27 ns), ``u_egress.check_partial[20]`` into the
  enable of ``u_egress.g_slot[0].u_beat1_gate``; output setup -56.8 ps on
  2 (``scan_out[0]``); hold -34.8 ps at SS, -28.0 ps at TT and -53.8 ps at
  FF on 698 endpoints (8.8 ns), the egress table's write data and scan
  inputs in the egress. R30 read -397.9 ps, -690.8 ps and -136.9 ps.
* electrical: 217 pins over the slew limit at SS, 21 at TT, 9 at FF, worst
  538.9 ps at ``clkbuf_far_1/A`` (R30: 1,962 pins, worst 1,122 ps).
* mutants: 26 of 30 (passes) and 13 of 20 in control logic (open).

The remaining checks of that run are in section 8.

7. Pictures
===========

``img/r41_slice_map_p.png`` (``make slice-map`` on P) and
``img/r41_top_map_y.png`` (``make top-map`` on Y): logic grey, flops blue,
clock cells red, SRAMs navy, the slices cyan and clock wires orange, drawn
from the DEF by ``scripts/layout_map.py``.

8. Remaining figures of the top's sign-off
==========================================

The whole run took 4,149 s and reads SIGNOFF FAIL with 21 checks passed:

* passed: IR (3 of 3), grid, macros, power, parasitics, corners, SDC,
  constrained, exceptions, crossings, equivalence, gate-level simulation,
  bench (16 of 16), goals, among others.
* routing fails on the router's one kept violation (section 6), now a
  pending row; DRC and LVS read FAIL only because their pending rows were
  stale, and are removed.
* clocks: clock slew 171.7 ps at TT at ``u_egress.tm_copies[3]`` (256 of
  9,977 clock pins over 60 ps); port registers up to 210.7 ps from the
  mean at SS (``u_credit_route.g_lane[1].card_pipe[0]`` at 788.4 ps, mean
  577.7 ps; 30 of 1,851 over 50 ps). R30: 266.8 ps and 326.2 ps.
* levels: the slice report that it read was P's first run, which failed
  only on the stale clocks row.

The flat insertion, skew and flat-timing scripts were not run on Y, so the
``flat_timing`` and ``clock_insertion`` rows keep R31's figures.

9. What this leaves
===================

* The slice's setup miss comes from repair on estimates that the new
  routes undo; a second ECO round gains 32 ps (eco2).
* The top misses setup by 37.5 ps and hold at FF by 53.8 ps on 698
  endpoints, with no repair after detailed routing; a post-route ECO stage
  at the top, as the slice has, is the next step, and would also take the
  one router violation and the 217 slew pins.
* Clock insertion and the top's register spread (215.4 to 757.6 ps after
  the tree) were not worked on here; IR at the slice (1.04%, 0.99%) was not
  worked on either.

The slice's sign-off run again on P after its clocks row was removed
(four cores, 704 s and more beside CI) reads SIGNOFF OPEN with 25 checks
passed and ir, slack and electrical open, at the same figures.
