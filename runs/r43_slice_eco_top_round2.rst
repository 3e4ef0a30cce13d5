.. ===========================================================================
.. r43_slice_eco_top_round2.rst: slice ECO on the library, second top round
.. ===========================================================================

==========================================================================
R43 The slice ECO on the shared procedures; a second top ECO round
==========================================================================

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
* Sign-off: ``signoff run`` on R (``make signoff-slice``, eight cores) and
  on AA, each in its own output folder; flat timing, flat insertion and
  utilization on the two runs' outputs.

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

================================  =========  ==========  =========  =========
R, ECO rounds at SS / FF           WNS (ps)   TNS (ns)    hold (ps)  slew pins
================================  =========  ==========  =========  =========
routes, extracted                   -309.1      -46.4       -56.0       457
round 1: clock split (82 on 21)     -218.8      -23.1       -17.4       451
round 1: repaired (estimates)        +11.2        0.0       +10.0         1
round 1: routed and extracted        -59.1       -1.08       -3.5        31
round 2: clock split (10 on 3)       -62.5       -0.94       -3.5        31
round 2: repaired (estimates)        +10.3        0.0       +10.0         3
round 2: routed and extracted        -82.5       -1.18       +1.3        45
================================  =========  ==========  =========  =========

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
