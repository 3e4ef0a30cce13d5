.. ===========================================================================
.. r46_reset_boundaries.rst: core reset boundaries, the top laid out again
.. ===========================================================================

===========================================================================
R46 Core reset boundaries, the top laid out again
===========================================================================

1. Runs
=======

* AI: ``make -k -j 4 signoff`` at 1c95aa3 into an empty build folder on a
  new machine, slice and top from synthesis, with both sign-off runs and the
  project's own checks. The locked limits stood beside the work tree, so the
  lock check ran. The flow's pinned thread counts (slice eight, top six and
  twelve for detailed routing and the ECO rounds, sign-off eight at the slice
  and ten at the top).
* The testbench's three new tests, on the RTL before and after 1c95aa3
  (section 3), with ``signoff run --only lock,design,bench``.

2. Faults at the edges of a core reset
======================================

Three faults were traced from the ports of ``mcr_top`` to the RTL.

* ``pp_tready`` and ``frx_ready`` were registers cleared by the core reset,
  so each fell one edge after the reset asserted, and both were high in its
  first cycle. A beat offered then was handshaken into registers that the
  reset clears. Each port ready is now its register (``ready_hold``) gated
  by the reset. The handshake inside the block still follows the register,
  because every register that it loads is cleared by the reset or is read
  only under a flag that the reset clears, so the ``frx_valid`` path into the
  occupancy count is unchanged. The placement fence of that count takes
  ``ready_hold`` in place of ``frx_ready``.
* ``u_regs.response_data`` and ``response_error`` were reset, and their gate
  opened on ``finish | reset``. The acknowledge and the core reset reach
  ``hclk`` through separate synchronizers, so the AHB slave could take an
  acknowledge that had crossed before the reset and load the cleared data: a
  read answered just before a core reset ended OKAY with 0, and an ERROR
  answer ended OKAY. The two registers have no reset now, and their gate
  opens on ``finish`` alone, which is never set while the acknowledge is
  high. The crossing entry and the constraint comment give that reason.
* A credit return on lane 0 in the first cycle after a core reset was lost
  without a count. The lane ran from its edge register straight to slice 0,
  and a slice leaves the reset two edges after the top (the register of
  ``slice_rst_n`` in ``mcr_iso_ctrl`` and the slice's own), so the slice's
  return register was still cleared when the return reached it. Lane 0 has a
  second register now, and its returns arrive with lane 1's timing.

Every other input that the top passes to a slice was read against the same
two edges: the broadcast follows ``pp_tready``, which rises one edge after
the reset at the earliest, and then the ingress pipeline, and the
configuration bus carries no access in the first cycles, because the AHB
side still sees the core reset (16 cycles at least, section 2.2 of the
interface specification) and the isolation sequencer starts in the isolated
state. The only other port that can take a transfer, the AHB slave, has its
own reset, which its master shares.

3. Tests
========

The three tests run in the bench's ``core_reset`` run after its own test,
since the sign-off bench allows 12 runs and the project has 12. Each also has
a ``+test`` name of its own.

=====================  ==============================================================
Test                   Check
=====================  ==============================================================
``reset_ready``        beats offered on ``pp_*`` and ``frx_*`` in every cycle of a
                       20-cycle core reset, both readies low in each of its cycles
``reset_ahb_read``     a read of ``GROUP_TABLE[375]`` with ``rst_n`` falling -1 to 24
                       cycles after it, at four ``hclk`` phases: ERROR, or OKAY with
                       0xF59F45BD
``reset_credit_lane``  a return on every lane in the first cycle after a core reset:
                       ``RETURN_DROPS`` 1 in slices 0 and 1, ``CREDIT_DROPS`` 2
=====================  ==============================================================

On the RTL before 1c95aa3 the ``core_reset`` run (``+max_errors=1000``) gave::

   ERROR at cycle 8064 (8064.0 ns): pp_tready 1 and frx_ready 1 in cycle 1 of the core reset
   ERROR at cycle 12115 (12115.5 ns): read of 05dc with rst_n falling 10 cycles after its
     address phase (phase 0.01): OKAY with 00000000, expected f59f45bd or ERROR
   reads around a core reset: 32 OKAY with the entry, 44 ERROR
   ERROR at cycle 18205 (18204.8 ns): RETURN_DROPS of slice 0 is 0 after a return on lane 0
     in the first cycle after the core reset, expected 1
   BENCH FAIL: 30 errors

with 28 reads OKAY with 0, at 10 to 16 cycles. At 1c95aa3::

   reads around a core reset: 60 OKAY with the entry, 44 ERROR
   cycles 18678, cells 434, tm cells 345, copies 575 628 303 282, longest AHB wait 7
   BENCH PASS

Built with any two of the three fixes, each test fails only against the
fault left in. The whole bench passes (16 of 16 items), and CI passed on
774f01c in 834 s.

4. The specification
====================

Ten points of the interface specification and the integration datasheet
that were open, or untrue of the design, were closed in the sentence or
table concerned (b2ebf8f). Among them, section 3.6 gave "typically 8 to 14"
wait states for an AHB transfer. From the RTL, the request is seen in
``clk`` at the second or third ``clk`` edge after it rises, the core answers
2 to 25 cycles later (2 for a control register, 6 or 7 for a table, 11 for a
read of slice 0 or 1, and 25 for such a read that waits for the isolation
sequencer's two reads), and the acknowledge is seen at the second or third
``hclk`` edge, one cycle before the transfer completes. That gives 4 to 12
wait states, and at most 8 without the sequencer. The longest wait in the
bench's twelve runs at 774f01c was 7 (the minimum is not reported). A port table access also waits while egress receives first beats in
consecutive cycles, which has no bound, and the section says so.

5. The layout of AI
===================

The slice's stages repeated AD's exactly, on the new machine too: -77.8 ps
on 43 endpoints after its ECO stage, hold -3.6 ps at FF, 70 slew pins, and
the same sign-off, SIGNOFF OPEN with 25 passed. The top was made from
synthesis. Its stages read (``reports/7_place.txt``, ``8_cts.txt``,
``9_groute.txt``, ``10_eco.txt`` and ``eco2/reports/10_eco.txt``):

=====================================  =========  =========  =========  =========
Top, SS and FF                         AF         AF         AI         AI
                                       WNS (ps)   hold (ps)  WNS (ps)   hold (ps)
=====================================  =========  =========  =========  =========
placement, after repair                +4.8       \-         +3.6       \-
clock tree, after repair               -35.2      +6.7       +11.4      -13.8
global route, after its second route   -39.4      -24.0      -46.3      -55.6
detailed route, violations             14         \-         2          \-
ECO round 1, routed and extracted      -74.0      -9.7       -8.5       -12.1
ECO round 2, routed and extracted      -61.6      +4.4       -0.2       -2.1
=====================================  =========  =========  =========  =========

At placement the worst path was ``frx_ready`` (+3.6 ps against its 450 ps
output budget), now the ready register gated by the core reset, and the
egress occupancy count with its ready register stood in its fence at
(108.5, 14.8) um. The clock-tree stage moved 156 leaves to its target of
569.2 ps and took 14,201 hold buffers, and the top's registers came at 190.7
to 651.3 ps. The first ECO round split 318 clock buffers on 83 nets and 258
signal buffers for slew, and rerouted 9,571 nets; the second split 10 and
50, and left no router violation and 1 slew pin.

Stage times (``reports/runtimes.txt``, GNU time): slice, from synthesis to
its ECO stage, 83 s, 210 s, 90 s, 215 s, 1,377 s and 1,545 s for synthesis,
placement, clock tree, global route, detailed route and ECO; top placement
232 s, clock tree 304 s, global route 672 s, detailed route 1,985 s
(20.8 GB), ECO rounds 3,536 s (29.9 GB) and 2,022 s (24.7 GB).

6. Sign-off of AI
=================

The top's sign-off gave SIGNOFF OPEN with 24 checks passed. Every check
that fails has its pending row (mutants, slack, clocks, electrical, levels).
Bench, coverage, crossings (the response registers without reset pass as a
qualified crossing), structure, equivalence, gate simulation, IR, DRC,
routing and LVS pass.

=====================================  ==================  ==================
Top sign-off                           AF (R45)            AI
=====================================  ==================  ==================
setup at SS (ps)                       -22.6 on 2          -0.2 on 1
hold at FF (ps)                        +0.6                -2.1 on 1
port registers from mean, SS (ps)      61.3 (215 over)     135.0 (180 over)
port registers from mean, TT (ps)      50.7 (5 over)       112.6 (33 over)
port registers from mean, FF (ps)      within 50           101.8 (29 over)
slew pins at SS                        1                   1 (352 ps)
IR drop VDD_SW, VDD, VSS (%)           1.83, 1.84, 1.75    1.83, 1.42, 1.63
power (mW)                             228.5               229.8
cell area (um2)                        9,304.4             9,424.1
mutants, control logic                 13 of 20            13 of 20
=====================================  ==================  ==================

The setup miss is ``u_core_reset_sync.u_sync.data_out`` into
``u_cfg_west.cfg_wdata[10]`` (the core reset's tree, 0.2 ps), and the hold
miss is ``u_ingress.in_group[8]`` into the chip enable of a group table SRAM,
whose view is typical only with a 10% derate. Both are below what the ECO
rounds resolve on their own extraction. They were not fixed here: a scripted
ECO stage on the routed database for them is the next step.

The worst port register is the new register of credit lane 0,
``u_credit_route.g_lane[0].card_pipe[1]``, clocked at 720.8 ps at SS against
a mean of 585.8 ps: it is a port register because it launches into the
slice's pin, and it hangs on a late leaf of the free tree, which the
clock-tree stage's trim does not steer. The number of port registers over 50
ps fell at SS (180 against 215) but rose at TT and FF. Placing the lane's
registers with the credit edge fence, or listing them in the trim, is the
cause to work on.

The make ran from 04:46 to about 10:05 on the new machine (the slice ECO
stage and both of the top's ECO rounds took longer than in AF), and the
checks that read the sign-off runs followed inside it.

The whole make took 5 h 13 min 48 s, peak 30.7 GB (GNU time). Of the
project's own checks, scan shift, the four-state runs, the UPF check, the
clamp strip's drop and every bad-input case passed. Flat timing read -77.4
ps at SS on 170 endpoints, all inside the slices, and -3.6 ps hold at FF, as
in AF; every boundary class met setup at SS flat (broadcast +38.2 ps). Flat
insertion read 767.7 ps and skew 254.0 ps (310.2 ps with OCV), both at lane
0's new register (AF: 701.2 ps and 165.1 ps), and slice utilization 56.7%.
