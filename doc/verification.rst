.. ===========================================================================
.. verification.rst: RTL freeze, four-state runs, power intent, scan shift
.. ===========================================================================

==========================================
Bobwhite-MCR verification beside sign-off
==========================================

The ``signoff`` command checks function, equivalence, gate-level simulation
and mutants itself. This page gives the project's own runs beside it. Each
figure names the run record in ``runs/`` that made it.

1. RTL freeze
=============

The RTL is frozen at commit aa68c13, the last commit that changed ``rtl/``.
The one RTL change that the results call for so far, a register on
``frx_valid`` ahead of the receive clock gate to close the clock-gating miss
(R13, R14), adds a cycle of receive latency and is not made, with its reason
in R13. A second candidate, replicating ``u_ingress.release_valid`` near the
1,024 remaining-copy registers that it feeds (the slice's worst setup path
since R28), is not made either (R43). A third, the release index registered
as two one-hot parts beside the counts, moved the miss to the new-cell count
broadcast (-210.6 ps after the ECO round) and is not made (R44, section 7). Coverage at the top over all bench runs
is 99.0% of lines (R11) and 99.0% of branches (R08, bench of c3e2e79), and it
is part of CI. Later RTL changes need a reason from a report or a failing
test. The slice's synthesis maps the queue arrays to flops before the generic
passes, so that the flops keep the RTL's register names (R19); this changes
no RTL.

2. Four-state runs and power intent
===================================

``make fourstate`` runs the RTL of ``mcr_top`` in Icarus Verilog with every
register starting unknown, once through both resets at their minimum lengths
(``fourstate-short``) and once with slices 2 and 3 unpowered while cards 0 to
15 carry traffic (``fourstate-cards16``). The 16-card runs on the RTL and on
the final netlists (``fourstate-cards16-netlist``) check every copy against
the reference model package, replayed in Verilator from a trace of the run.
Each run ends with ``FOURSTATE PASS`` or ``FOURSTATE FAIL`` (and ``MODEL
PASS`` or ``MODEL FAIL``), and ``make fourstate-cases`` shows that each check
rejects its bad input. The power intent is ``upf/mcr_top.upf`` (UPF 2.1).
``make upf-check`` checks it against the elaborated RTL, since OpenROAD's
``read_upf`` has no supply or power state commands, and ``make
upf-check-netlist`` against the final netlist of the top. The rules, the
exclusions and the results are in ``tb/fourstate/README.rst``.

3. Scan shift simulation
========================

The scan shift simulation shifts a random pattern through every scan chain
of the gate-level netlists in Icarus Verilog, with ``scan_en`` and
``test_mode`` high and both resets inactive. Each chain of a level's
``scan_chains.txt`` is first traced in the netlist: every flop's SI must come
from the previous flop's QN through buffers only, SE from ``scan_en``, and
every flop of a chain from one clock port. The simulation then requires each
``scan_out`` to repeat its ``scan_in`` after exactly the listed length,
inverted when the length is odd. At the top, the top chains are held at 0 in
one run and at 1 in another, so that the isolation register and every north
clamp enable copy take both values while the chains of slices 2 and 3 shift
through the clamps (DR-6). ``make scan-shift-case`` swaps two SI nets of a
slice chain in a copy of the netlist, which must be rejected. The SRAMs are
stubs with unknown read data.

The netlists are ``build/mcr_slice/final.v`` and ``build/mcr_top/final.v``,
and ``SCANSHIFT_STAGE=placed`` writes and uses netlists of the placed
databases instead. The results below are those recorded; the later layouts'
netlists are run by ``make signoff`` (``signoff-checks``) and their results
stand in the run record of that run.

==========================================  ==========  =============  ======  ===========
Level                                       Chains      Lengths        Result  Run time
==========================================  ==========  =============  ======  ===========
Slice, placed                               8           587 to 588     pass    40 s
Slice, routed (``final.v``, R26)            8           587 to 588     pass    not timed
Top, placed                                 4 on        2,470 to       pass    23 min
                                            ``clk``,    2,471, 95,
                                            1 on        587 to 588
                                            ``hclk``,
                                            32 through
                                            the slice
                                            ports
Top, routed (``final.v``, R20)              as above    as above       pass    about 30 min
==========================================  ==========  =============  ======  ===========
