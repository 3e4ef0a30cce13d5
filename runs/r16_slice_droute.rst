.. ===========================================================================
.. r16_slice_droute.rst: slice detailed routing and GDS, first full pass
.. ===========================================================================

=====================================
R16 Slice detailed routing and GDS
=====================================

1. Run
======

``make slice-gds`` (eight threads) on the global routes of R12, commit
064fe00. The router's default settings, signals on M2 to M6, then fill with
fillers of every Vt, the hand-off database, DEF and netlist, and the GDS from
the flow's KLayout merge. The SRAMs have no layout in the platform and stay
empty cells in the GDS.

2. Result
=========

The router's counts of violations at the end of each iteration are given
below. Iterations 0 to 3 come from the run of commit cc40945, which routed to
the end of iteration 3 and then stopped at fill (DPL-0050, no RVT fillers in
its list) before writing its database. The database of this record stops
after iteration 1.

========== ============ ===========
Iteration  Violations   Elapsed
========== ============ ===========
0          41,049       24 min
1          16,799       27 min
2          13,388       about 24 min
3          9,682        about 22 min
========== ============ ===========

The kept routes have 16,799 violations, 354,542 um of wire and 440,647 vias.
The types and layers after iteration 1 are listed below, from the router's
own table.

::

   Viol/Layer     M2    V2    M3    V3    M4    V4    M5    V5    M6
   CutSpcTbl       0     0     0   516     0   435     0   164     0
   EOL           469     0   376     0   396     0   125     0    40
   Metal Spacing 350     0   893     0   326     0   111     0    40
   Short        2465   105  1001    30  1568    20   256    19   174
   eolKeepOut   2058     0  1294     0  2411     0   682     0   189

Most violations are shorts and end-of-line keep-outs on M2 to M4, where the
lane channels carry the fan-out to the SRAM pins. The placement picture of
R03 shows those channels packed to the rows' edges between the macros, and
the global router's 59.6% on M3 (R12) is an average that hides them. The
count fell by about a third an iteration from the second on, so closing it
by iterations alone would take many more hours.

.. image:: img/r16_slice_routed.png

3. Next
=======

The channels need more room or fewer wires: a wider lane channel, a lower
density in the channels than in the bands, or the write fan-out registered
on both sides of each channel. Any of these changes the plan's outline and is
judged again at global routing with a higher layer adjustment on M2 to M4,
so that the global router sees the shortage.

4. Violations by place
======================

A later count of the markers in the kept routes by position corrects the
reading above. Of the 16,799 markers, 14,000 lie in the south band (y below
9 um) and 1,130 in the north band, against fewer than 1,700 in all five lane
channels together. Within the south band, 10,000 lie between x = 4 and
x = 28 um, under lane 0. The nets named there are repair and hold buffer
nets (10,514 mentions), synthesized nets (8,143) and ``bc_data`` (1,389),
and the instances are the ingress registers ``u_ingress.remaining`` and
``u_ingress.write_data``.

The placement of R03 has an even density along the south band (48 to 72% in
8 um bins), so the crowding comes later. Hold repair after the clock tree
(R12) inserted 4,056 hold buffers, 786 of them in the south band between
x = 0 and 50 um and 718 between x = 125 and 175 um. They repair the
broadcast inputs, whose registers in ``u_ingress`` are clocked at up to
489 ps behind a chain of nine delay buffers that the tree builder added to
balance the gated subtrees, while the input's hold budget counts from the
mean latency (383 ps). A shallower tree for the ingress registers, or their
registers on the free tree, removes most of that repair, and with it the
crowding at the south band.
