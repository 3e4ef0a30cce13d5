.. ===========================================================================
.. r29_top_signoff.rst: sign-off checks of the rebuilt top
.. ===========================================================================

=====================================
R29 Sign-off checks, rebuilt top
=====================================

1. Run
======

The routed top of R27 with the slice of R28 (its GDS streamed again with
the clean slice), in two runs of ``signoff run signoff/mcr_top.toml --only``
with their own output folders, so that neither held the memory that ended
R22:

* ``lock,size,design,structure,equiv,grid,crossings,power,parasitics,
  corners,electrical,slack,clocks,sdc,constrained,exceptions,ir`` (``-j 6``,
  in ``build/signoff/mcr_top``);
* ``routing,placement,macros,lvs`` (``-j 3``).

DRC, bench, coverage, mutants, gatesim and rtl were left out for time. The
RTL is that of R22, whose run passed bench, coverage, gatesim and rtl and
left mutants open; DRC has not run on any top.

2. Result
=========

The checks are listed below with the tool's own lines, shortened.

============ ====== ==============================================================
Check        Status Tool's line, shortened
============ ====== ==============================================================
lock         pass   2 of 2 items passed
size         pass   2 of 2 items passed
design       pass   14 of 14 items passed
structure    pass   7 of 7 items passed
equiv        pass   6 of 6 items passed
crossings    pass   10 of 10 items passed
power        pass   4 of 4 items passed
grid         pass   9 of 9 items passed
parasitics   pass   3 of 3 items passed
corners      pass   14 of 14 items passed
placement    pass   4 of 5, only its stale pending row (removed)
ir           pass   3 of 4, only its stale pending row (removed)
macros       open   592 differences from the slice LEF (R27 section 3)
lvs          open   250 shorts; 136 opens at slice 2's ``ftx_data`` pins
routing      open   4 of 36 items; the router's kept violations by rule
electrical   open   1,832 pins over the slew limit at SS, worst 936 ps; 1 over cap
slack        open   setup -494.2 ps, output setup -207.0 ps, hold -150.7 ps at FF
============ ====== ==============================================================

The timing figures against R22, on the routed top of R20, are given below.

============================= ================== ==================
Item (func)                   R22                R29
============================= ================== ==================
Setup, SS (ps)                -438.5 (787)       -494.2 (693)
Setup TNS, SS (ns)            -137.8             -62.7
Output setup, SS (ps)         -493.1 (69)        -207.0 (18)
Hold, SS (ps)                 -171.5 (1,604)     -146.2 (1,911)
Hold, FF (ps)                 -141.8 (3,546)     -150.7 (3,859)
Slew over the limit, SS       5,312 pins         1,832 pins
Capacitance over the limit    31 pins            1 pin
============================= ================== ==================

The worst setup path is still the clock-gating check from ``frx_valid`` to
the receive clock gate. The hold misses are scan inputs between registers
whose clocks the top's tree places far apart (226 to 779 ps, R27), and
they grew with the routed clock wires.

3. Own checks
=============

``make -k flat-timing clock-insertion utilization`` read the first part's
layout and parasitics and those of the slice's run of R28. Flat timing
fails in every run, as below.

======= ====== ========== =========== ===== ========== =========== =====
Mode    Corner Setup (ps) Setup TNS   Fails Hold (ps)  Hold TNS    Fails
======= ====== ========== =========== ===== ========== =========== =====
func    SS     -584.5     -78,052.8   950   -146.1     -30,374.9   1,590
func    FF     -265.6     -817.5      9     -156.6     -125,074.9  3,916
sw_off  SS     -584.5     -76,587.9   933   -146.1     -30,374.9   1,590
sw_off  FF     -265.6     -817.5      9     -156.6     -125,074.9  3,916
shift   SS     +230.4     0           0     -146.1     -30,374.9   1,590
shift   FF     +476.8     0           0     -156.6     -124,954.0  3,914
======= ====== ========== =========== ===== ========== =========== =====

At the boundaries (func, SS) the worst setup slack is -70.3 ps on the
broadcast into slice 0 (-287.0 ps in R22), -77.4 ps on the admission flags
(-359.4 ps), -373.5 ps on the configuration read data, and +176.2 ps on
fabric transmit.

The clock check fails three rules: insertion 968.3 ps at a residue header
SRAM of slice 0 (limit 600; 1,035.6 ps in R22), skew 373.7 ps and skew with
OCV 440.2 ps (limit 100). The slice clock pins arrive 390.1 to 559.6 ps
after the pin, 169.5 ps apart, against 320.5 to 322.1 ps after the clock
trees with estimated wires: the trunk's routed wires are not balanced.
Inside each slice the spread is 88.6 ps. ``hclk`` passes (229.2 ps, 25.7 ps).

Utilization fails at 56.6% of the slice core less the macros (54% within 2
points); the SLVT share is 10.7% in the slice, 1.3% at the top and 7.8%
over the chip.

4. Not reported
===============

Clocks, sdc, constrained and exceptions (first part) had not reported when
this record was written; the run ends when
this work stops.

The clamp-strip drop (``make ir-clamp-strip``) on this run's IR output
passes: VDD 0.53% and VSS 0.55% in the whole strip and over slices 2 and 3
(limit 2%). The IR check itself reads VDD 1.23% and VSS 1.26%, and VDD_SW
0.00%, which suggests that the current of slices 2 and 3 is not placed on
the switched supply; this is not yet checked.
