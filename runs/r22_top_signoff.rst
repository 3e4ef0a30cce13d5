.. ===========================================================================
.. r22_top_signoff.rst: second whole sign-off run of the top
.. ===========================================================================

=====================================
R22 Second whole sign-off run, top
=====================================

1. Run
======

``signoff run signoff/mcr_top.toml --record -j 8`` on the routed top of R20,
after the fill stage was run again with the band rows kept (commit 214b01f),
with the slice of R16 and its views from the routed slice. Beside it ran a
slice rebuild, two top experiments and, from 23:00, the slice's detailed
router. After 67 minutes the machine ran out of memory, and its
out-of-memory stop ended the run's own process, which held 30 GB:

::

   Out of memory: Killed process 21510 (python3) total-vm:34747540kB,
   anon-rss:30041820kB

No report.json was written and ``--record`` added nothing to
``runs/signoff.csv``.

2. Result
=========

The checks that reported before the stop are listed below, with the tool's
own lines.

============ ====== ==============================================================
Check        Status Tool's line, shortened
============ ====== ==============================================================
lock         pass   2 of 2 items passed
size         pass   2 of 2 items passed
structure    pass   7 of 7 items passed (one unread input listed)
bench        pass   16 of 16 items passed
design       pass   14 of 14 items passed
equiv        pass   6 of 6 items passed
coverage     pass   3 of 3 items passed
gatesim      pass   24 of 24 items passed
rtl          pass   7 of 7; 37 of 35,651 points rest on 20,000 random cycles
power        pass   4 of 4 items passed
grid         fail   only its stale pending row
crossings    fail   ``other/rst_n`` matches no crossing (see below)
parasitics   fail   only its stale pending row
corners      fail   only its stale pending row
mutants      open   25 of 30 caught (26 needed), 13 of 20 in control (14)
electrical   open   5,312 pins over the slew limit at SS, 31 over capacitance
slack        open   setup -438.5 ps, output setup -493.1 ps, hold -171.5 ps
============ ====== ==============================================================

The shift-mode entry for the resets in ``[[crossing]]`` matched nothing,
because mode ``shift`` is not searched for crossings. Without it, ``signoff
run --only crossings`` passes on the same top (10 of 11 items, the eleventh
being the stale pending row). The stale rows of grid, crossings, parasitics
and corners are removed.

The timing misses at SS are given below, from the run's slack lines.

================ ============ ============================================ =========
Item             Worst (ps)   Path                                         Endpoints
================ ============ ============================================ =========
setup/func       -438.5       ``frx_valid`` to the receive clock gate      787
output_setup     -493.1       clamp enable copy of slice 3 to ``ftx3_crc`` 69
hold/func        -171.5       egress slot register to a scan input         1,604
hold/func at FF  -141.8       ``u_iso_ctrl.busy`` to a scan input          3,546
================ ============ ============================================ =========

The top was not repaired after its clock trees, and the hold misses are
mostly scan inputs. The worst slew, 4.76 ns, is on the lane buffers of a
constant slice input that one tie cell drove over 680 um (R24).

3. Not reached
==============

Routing, DRC, LVS, IR, macros, placement, clocks, sdc, constrained,
exceptions, levels and record did not report. Their pending rows say so.
The clamp-strip drop reads the IR check's output and could not run. Flat
timing, clock insertion and utilization read the run's layout and parasitics,
which were written, and ran after it (section 4).

4. Own checks on this run's outputs
===================================

``make -k flat-timing clock-insertion utilization`` read this run's layout
and parasitics and those of the slice's whole run (R17). The results are
given below.

======= ====== ========== =========== ===== ========== =========== =====
Mode    Corner Setup (ps) Setup TNS   Fails Hold (ps)  Hold TNS    Fails
======= ====== ========== =========== ===== ========== =========== =====
func    SS     -588.6     -176,256.8  2,004 -171.5     -75,730.4   1,551
func    FF     -284.8     -5,087.3    85    -180.5     -182,519.3  3,617
sw_off  SS     -588.6     -168,635.9  1,948 -171.5     -75,730.4   1,551
sw_off  FF     -284.8     -5,011.7    83    -180.5     -182,399.7  3,593
shift   SS     +207.2     0           0     -171.5     -75,730.4   1,551
shift   FF     +561.7     0           0     -180.5     -182,399.5  3,593
======= ====== ========== =========== ===== ========== =========== =====

At the boundaries (func, SS) the worst setup slack is -287.0 ps on the
broadcast into slice 0's ingress, -359.4 ps on the admission flags, -350.8 ps
on the configuration read data, +71.2 ps on fabric transmit and +318.2 ps on
the credits.

The clock check fails three rules: insertion 1,035.6 ps at a broadcast
register of slice 0 (limit 600), skew 492.1 ps, and skew with OCV 548.7 ps
(limit 100). ``hclk`` passes with 364.6 ps and 60.7 ps. Utilization fails at
59.2% of the slice core less the macros (54% within 2 points); the SLVT
share is 9.2% in the slice, 1.0% at the top and 6.8% over the chip (32% at
most). The clamp-strip drop was not run, because it reads the IR check's
output, which this run did not reach.
