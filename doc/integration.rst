.. ===========================================================================
.. integration.rst: integration datasheet of mcr_top
.. ===========================================================================

==========================================
Bobwhite-MCR integration datasheet
==========================================

1. Block
========

Bobwhite-MCR is the multicast cell replicator of the chassis fabric interface
chip. The hard block ``mcr_top`` is built in ASAP7 at a 1.0 GHz core clock and
contains four placements of the slice partition ``mcr_slice``, with 44 SRAM
macros in all. Slices 2 and 3 run on the switched supply ``VDD_SW``, and
everything else on ``VDD``. The ports, registers and behaviour are given in
the Bobwhite-MCR interface specification, and this datasheet gives what the
chip integration needs beside them.

**The block is not signed off.** Release 1.0 is commit 3e827d0, built by
``make -k -j 4 signoff`` from a clean checkout as slice run AD and top run
AE of record R44, AE on AD's views. Its hand-off views in ``build/handoff/``
come from AD and AE. AD repeats slice run AB of R43 exactly, so the slice's
figures below that name AB hold for AD. The top's figures that name AC (R43)
were not all measured again on AE: where AE differs, it is named, and
section 11 lists what is open. AE's sign-off passes DRC with the clock trunk
at three times the minimum width; it misses setup by 96.8 ps on the credit
inputs (``fcr_valid``), output setup by 31.3 ps on ``scan_out[0]`` and hold by
2.3 ps at FF, and its port registers lie up to 94.7 ps from their mean at
SS (R44).

The release's views describe AE. A later top, run AF of R45 (commit
2f00384, on AD's slice), places the credit edge registers and the scan chain
ends at their pins; its sign-off misses setup by 22.6 ps on ``frx_valid`` into
the occupancy count, meets output setup and hold, and its port registers
lie up to 61.3 ps from their mean at SS and 50.7 ps at TT. Its flat timing
meets setup on every boundary class at SS, and reads broadcast hold at FF
3.4 ps short flat against +7.7 ps from the slice's model. The figures below
are the release's unless they name AF.

The outline of the block is given below.

=============================== ============================== ============
Item                            Value                          Run
=============================== ============================== ============
Die                             846.018 x 169.290 um           AC (R43)
Signal routing                  M2 to M7, M8 and M9 carry      AC (R43)
                                supply only
Ports                           4,114                          Z (R42)
Cells, top only, without fill   66,927                         AC (R43)
Slice die, placed four times    201.474 x 102.870 um           AB (R43)
Power, workload at TT           227.6 mW                       AC (R43)
=============================== ============================== ============

2. Ports and timing budgets
===========================

The ports are grouped by interface below, with the edge and layer of their
pins in the final layout and the budgets of the sign-off constraints. A budget
is the part of the clock period that belongs to the integrator's side, given
as an input or output delay. It counts from the clock at the block's port
registers, taken at the register nearest their mean arrival (section 3).
Every minimum delay is 0. Sign-off assumes a ``BUFx2_ASAP7_75t_R`` driver on
every input and a 10 fF load on every port.

================================ ===== ======= ====== ======= ========
Interface and ports              Clock Edge,   Pins   Input   Output
                                       layer          budget  budget
================================ ===== ======= ====== ======= ========
Packet processor ``pp_*``        clk   south,  525    400 ps  400 ps
                                       M5
Traffic manager ``tm_*``         clk   south,  587    450 ps  450 ps
                                       M5
Fabric receive ``frx_*``         clk   west,   564    450 ps  450 ps
                                       M4, M6
Credit return ``fcr_*``          clk   west,   16     450 ps  none
                                       M4
Fabric transmit ``ftxK_*``       clk   north,  2,252  none    400 ps
                                       M5
AHB-Lite ``ahb_*``               hclk  east,   90     2.0 ns  2.0 ns
                                       M4, M6
Slice chains ``scan_in_sliceK``, clk   north,  64     400 ps  400 ps
``scan_out_sliceK``                    M5
Top chains 0 to 3                clk   east,   8      400 ps  400 ps
``scan_in[3:0]``,                      M4
``scan_out[3:0]``
Top chain 4 ``scan_in[4]``,      hclk  east,   2      1.6 ns  1.6 ns
``scan_out[4]``                        M4
``scan_en``, ``test_mode``       clk,  east,   2      400 ps, none
                                 hclk  M4             1.6 ns
================================ ===== ======= ====== ======= ========

The clock and reset pins sit with their interfaces: ``clk`` and ``rst_n`` at
the middle of the south edge (x = 423.0 and 425.0 um), ``hclk`` and
``hresetn`` on the east edge. The north pins of slice K stay within the span
of slice K. In scan shift every port has a budget of 4.0 ns, 40% of the
tester period.

Two port paths miss their budgets in the sign-off run of AE. They are given
below (SS, in func and sw_off).

=================================== ============ ========== ===========
Path                                Worst slack  Endpoints  Run
=================================== ============ ========== ===========
``fcr_valid[2]`` to                 -96.8 ps     6          AE (R44)
``u_credit_route.edge_valid[2]``
``u_egress.g_slot[0].beat0[388]``   -31.3 ps     1          AE (R44)
to ``scan_out[0]``
=================================== ============ ========== ===========

3. Clocks
=========

The two clocks are asynchronous. Every path between them, and from a reset
pin, is bounded by a 1,000 ps maximum delay that ignores clock latency. The
clocks and their figures at SS with 5% OCV derates are given below. The
flat figures come from both levels' netlists and extracted parasitics linked
in one timer.

===================================== ================ ============ ============
Item                                  ``clk``          ``hclk``     Run
===================================== ================ ============ ============
Period, functional                    1,000 ps         4,000 ps     SDC
Period, scan shift                    10,000 ps        10,000 ps    SDC
Setup uncertainty                     30 ps            120 ps       SDC
Hold uncertainty                      8 ps             8 ps         SDC
Insertion, pin to the latest sink     740.7 ps         224.2 ps     AE and AD,
(flat)                                                              R44
Skew over the whole block (flat)      209.5 ps,        33.7 ps,     AE and AD,
                                      268.2 ps with    48.9 ps with R44
                                      OCV              OCV
Slice clock pins after the pin        282.4 to 294.6   none         AE and AD,
                                      ps                            R44
Slice registers after the pin         531.2 to 646.2   none         AE and AD,
                                      ps                            R44
Skew inside one slice                 102.4 ps         none         AE and AD,
                                                                    R44
Mean arrival at the port registers    554.5 ps         194.3 ps     AE (R44)
Port registers from their mean        up to 94.7 ps    up to        AE (R44)
                                                       15.7 ps
===================================== ================ ============ ============

At TT the mean arrival of ``clk`` at the port registers is 425.2 ps and at
FF 356.5 ps, and the port registers lie up to 74.8 ps and 64.2 ps from it.
The worst clock slew is 51.1 ps at TT, within its 60 ps (AE, R44). The port budgets of section 2 hold only when the integrator's
registers see ``clk`` at the block's mean port arrival. The specification
allows 600 ps of insertion and 100 ps of skew, so the insertion, the skew and
the spread of the port registers of ``clk`` are open (section 11). The
slices' own registers now end at 648.0 ps; the latest sinks are the top's
own far registers (``u_cfg_west``), on one tree over the die (R43).

4. Resets
=========

Each reset pin is asynchronous and enters a two-flop synchronizer in its own
domain. Every control, counter and output register then takes the reset
synchronously. The pins are listed below.

======== ====== ========================= ================ ===================
Pin      Domain Minimum low time          Pin to first     Internal reset
                                          stage            ends
======== ====== ========================= ================ ===================
rst_n    clk    16 ``clk`` cycles         1,000 ps at most second ``clk`` edge
                                                           after the pin rises
hresetn  hclk   4 ``hclk`` cycles         1,000 ps at most second ``hclk``
                                                           edge after the pin
                                                           rises
======== ====== ========================= ================ ===================

The two pins need no order between them. While the core is in reset,
``pp_tready`` and ``frx_ready`` are low, ``tm_*``, ``ftx2_*`` and ``ftx3_*``
are 0 from the second cycle of the internal reset (``ftx2_*`` and ``ftx3_*``
because their clamps close then) and ``ftx0_*`` and ``ftx1_*`` from the
fifth, and every AHB transfer ends with ERROR for up to three ``hclk`` cycles
after the core reset ends. A core reset also enters the isolated state of section 5 and sets every credit limit
to 0, so software must rewrite the limits after it. After ``test_mode`` has
been high, a core reset or a rewrite of every register in use is needed
before functional operation.

5. Isolation of slices 2 and 3
==============================

Slices 2 and 3 can be powered down while cards 0 to 15 keep their traffic.
Their outputs pass through clamps in the always-on logic, which hold them at 0
when closed. ``ISO_CTRL.ISOLATE`` (0x4000, bit 0) requests the isolated
state, and ``ISO_STATUS`` (0x4004) reads ``ISOLATED`` in bit 0 and ``BUSY``
in bit 1. The sequencer's steps and their waits are given below, in ``clk``
cycles.

========= =========================================================== ========
Sequence  Step                                                        Wait
========= =========================================================== ========
Entry     cards 16 to 31 masked at ingress, ``BUSY`` set              16
Entry     ``SELECT_ENABLE`` of slices 2 and 3 cleared                 32
Entry     ``QUEUED`` of slices 2 and 3 added to ``ISO_DISCARDS``      none
Entry     clamps closed, slices 2 and 3 held in reset, ``ISOLATED``   none
          set and ``BUSY`` cleared
Exit      reset of slices 2 and 3 released, ``BUSY`` set              8
Exit      clamps opened, cards 16 to 31 unmasked, ``ISOLATED`` and    none
          ``BUSY`` cleared
========= =========================================================== ========

The software steps are given below.

==== ======================================================== ====================
Step Action                                                   Condition to go on
==== ======================================================== ====================
1    write ``ISO_CTRL`` = 1                                   none
2    read ``ISO_STATUS`` until it reads 0x1                   isolated
3    switch ``VDD_SW`` off                                    none
4    switch ``VDD_SW`` on                                     ``VDD_SW`` on and
                                                              stable
5    write ``ISO_CTRL`` = 0                                   none
6    read ``ISO_STATUS`` until it reads 0x0                   active
7    write ``CREDIT_LIMIT`` of every card 16 to 31 in use     far end reset or its
                                                              credits returned
==== ======================================================== ====================

Copies queued in slices 2 and 3 at entry are never sent and are counted in
``ISO_DISCARDS``, and a cell waiting for cards 16 to 31 alone is discarded and
counted in ``ING_EMPTY``. While ``ISOLATED`` or ``BUSY`` is set, every AHB
transfer to slice 2 or 3 ends with ERROR, and while slices 2 and 3 are held in
reset, credit returns for cards 16 to 31 are dropped and counted in
``CREDIT_DROPS``. A write of ``ISO_CTRL`` during a sequence is acted on when
the sequence ends.

The power intent is ``upf/mcr_top.upf`` (UPF 2.1). It declares the supply
ports ``VDD``, ``VDD_SW`` and ``VSS``, the domains ``PD_TOP`` (the top scope
on ``VDD`` and ``VSS``) and ``PD_SW`` (``u_slice2`` and ``u_slice3`` on
``VDD_SW`` and ``VSS``), and the system states ``ALL_ON`` and ``SW_OFF``.
``VDD_SW`` is switched off the chip, so it is a supply port with the states
ON (0.7 V) and OFF, and the block has no switch cell. The isolation strategy
``ISO_SW`` applies to the outputs of ``PD_SW`` with clamp value 0 on the
always-on supply, controlled by ``u_iso_ctrl/clamp_open`` (active low), and
names the 1,226 clamp cells of the four ``mcr_clamp`` rows, which already
exist in the RTL. Each clamp row takes the enable through a register copy
for every group of 8 bits, so a clamp opens or closes one ``clk`` cycle after
``clamp_open``. OpenROAD's ``read_upf`` has no supply port, net, set or power
state command and cannot read the file, so the checks below execute it in
their own interpreter.

The 16-card run starts with all slices on and cards 16 to 31 holding their
credits, so that copies wait in slices 2 and 3. It then enters isolation
with those copies waiting, switches ``VDD_SW`` off with every output and
register of slices 2 and 3 forced unknown while cards 0 to 15 take cells at
full rate, switches it on, and exits back to all slices on, in the order of
the software steps above. No always-on flop or output may go unknown, and
every copy must arrive in order with its header, data and CRC-32 as the bench
sent them. The checks and their results are listed below: on the RTL at
commit 5691584 (this machine's rebuild, R43), and on the final netlists of
slice run AB and top run AC (R43). Release 1.0's run passed the same checks
on the RTL at 3e827d0 and on the netlists of AD and AE (R44, section 6).

====================================== ============================== =================================== ==========
Command                                Input                          Result                              Run
====================================== ============================== =================================== ==========
``make upf-check``                     elaborated RTL                 ``UPF PASS: 0 findings``, 1,226     R43
                                                                      clamp cells
``make upf-check-netlist``             netlists of AC and AB          ``UPF PASS: 0 findings``, 1,226     AC, AB
                                                                      clamps traced to 156 enable         (R43)
                                                                      copies
``make fourstate``                     RTL, short and cards16 runs    ``FOURSTATE PASS`` and ``MODEL      R43
                                                                      PASS`` both, 0 findings
``make fourstate-cards16-switch``      RTL                            ``FOURSTATE PASS cards16_switch: 0  R43
                                                                      findings`` and ``MODEL PASS``
``make fourstate-cards16-netlist``     netlists of AC and AB          ``FOURSTATE PASS cards16_switch: 0  AC, AB
                                                                      findings``, 5,888 reset and 13,493  (R43)
                                                                      data flop bits; ``MODEL PASS``:
                                                                      88 cells, 406 copies matched the
                                                                      model, 56 optional copies to cards
                                                                      16 to 31 dropped at entry
====================================== ============================== =================================== ==========

The netlist run took 14 s to compile (2.2 GB) and 137 s to simulate
3,364 ns (1.1 GB). Each check rejects its bad input, as listed below (all
run in R43).

======================================== ======================================= ============================================
Command                                  Bad input                               Rejected with
======================================== ======================================= ============================================
``make fourstate-upf-case``              ``cfg_rdata[31]`` of slice 3 left out   ``FAIL u_slice3/cfg_rdata[31] has no
                                         of the clamp list                       isolation cell``
``make upf-check-netlist-case``          enable of                               ``FAIL ... enable pin B is tied to 1`` and
                                         ``u_clamp_north3.g_bit[100].u_cell``    ``FAIL ... enable pin B is left open``
                                         tied to 1, then left open
``make fourstate-cards16-switch-case``   enable copy of south clamp group 0 of   ``FAIL X in reset flop
                                         slice 2 held open, RTL; one copy        u_bc_east.adm_buffer_ok[0]`` at 2,083.5 ns;
                                         changed in the trace                    ``MODEL FAIL``, card 8 cell 0 beat 1
``make fourstate-cards16-netlist-case``  the same, in the netlist                the same lines at 2,121.55 ns and
                                                                                 cycle 1106
``make fourstate-cases``                 three faults of the short and cards16   ``FOURSTATE CASES PASS``
                                         runs and the unclamped UPF
======================================== ======================================= ============================================

The netlist check failed on the earlier top run Z (R42): eight hold buffers
on ``VDD``, which the top's hold repair at global routing had put between
admission outputs of ``u_slice3`` and their clamps, would float while
``VDD_SW`` is off. The flow now marks the 1,226 outputs of slices 2 and 3
dont_touch at placement, so that no repair touches them, and AC passes.

Every copy of the 16-card runs is checked against the reference model
package, replayed in Verilator from a trace of the run
(``tb/fourstate/README.rst``). In the netlist run every flop powers up at a
random 0 or 1, because X pessimism of the gates would otherwise hold one
queue pointer bit of every slice at X through the reset, so that run does
not show that the reset reaches every flop. The RTL runs show it.

6. Supplies and bumps
=====================

The block has three supply nets at 0.70 V. ``VDD`` feeds the top logic, the
clamp strip and slices 0 and 1. ``VDD_SW`` feeds slices 2 and 3 and is
switched off the chip, so the block has no switch cell. ``VSS`` is shared.
The grid of the top is listed below, as built for Z (R42).

======== ============ =========== ==================================================
Layer    Width (um)   Pitch (um)  Nets
======== ============ =========== ==================================================
M1, M2   0.018        0.54        ``VDD``, ``VSS`` rails in the south and clamp strips
M5       0.12         5.4         ``VDD``, ``VSS``
M6       0.288        5.4         ``VDD``, ``VSS``
M7       0.544        6.4         ``VDD``, ``VSS``, ``VDD_SW``
M8, M9   1.6          8.0         ``VDD``, ``VSS``, ``VDD_SW``
======== ============ =========== ==================================================

``VDD_SW`` is cut back to the span of slices 2 and 3, where all three nets
run. The bumps stand on a 50 um array centred on the die, each on a 16 um
pad, in 17 columns at x = 23.009 + 50i um and four rows at y = 9.645 + 50j um.
Columns 9 to 16 are over slices 2 and 3. The assignment of Z's grid (R42)
is given below, with D for ``VDD``, S for ``VSS`` and W for ``VDD_SW``.

=========== =================== ===================
Row (y, um) Columns 0 to 8      Columns 9 to 16
=========== =================== ===================
159.645     S D S D S D S D S   S W D W S W D W
109.645     D S D S D S D S D   W S W S W S W S
59.645      S D S D S D S D S   D S D S D S D S
9.645       D S D S D S D S D   S D S D S D S D
=========== =================== ===================

This gives 28 ``VDD``, 32 ``VSS`` and 8 ``VDD_SW`` bumps. The two ``VDD``
bumps over slices 2 and 3 feed the clamp strip and the south strip under
them. Sign-off feeds each net at the crossings of its M8 and M9 straps under
its bumps, 112 points for ``VDD``, 24 for ``VDD_SW`` and 128 for ``VSS``
(Z, R42).

7. Current and IR drop
======================

The load is the workload run of the testbench, the design's peak, at TT,
with each slice drawing the 40.48 mW of its own sign-off run (AB, R43); the
whole block draws 227.6 mW (AC, R43). The figures of each rail are given
below: the rails' power and current are those of Z (R42, 227.8 mW in all),
the static drops those of AC. The current is the rail's power at 0.70 V,
and the next column adds the specification's factor of 1.25 on the peak
load.

======== ========= ======== ========== ============ ============================= ========
Rail     Power     Current  Current,   Static drop  Worst place (um)              Run
                            x 1.25
======== ========= ======== ========== ============ ============================= ========
VDD      147 mW    210 mA   263 mA     1.42%,       ``u_slice0`` at               AC (R43)
                                       9.91 mV      (104.193, 112.437)
VDD_SW   80.6 mW   115 mA   144 mA     1.83%,       ``u_slice3`` at               AC (R43)
                                       12.8 mV      (741.825, 112.437)
VSS      228 mW    325 mA   407 mA     1.33%,       ``u_slice2`` at               AC (R43)
                                       9.31 mV      (529.281, 112.053)
======== ========= ======== ========== ============ ============================= ========

The specification's limit is a static drop of 3% at 1.25 times the peak load,
2.4% at the peak, shared as 2.0% for the top and 0.4% for each slice
(Bobwhite-MCR plan, section 7.2). The top's rails pass their 2.0%. The
slice's own drop is 0.88% on ``VDD`` and 1.04% on ``VSS`` (AB, R43), over its
0.4%, and is open. The power of the table SRAMs is only what their Liberty
states, and the activity comes from a run without cell delays, so these
figures are estimates.

8. Switching order of VDD_SW
============================

The clamps close only through the isolation sequence or a core reset, so
``VDD_SW`` follows the order below.

1. At power-up, ``VDD`` comes up with ``rst_n`` low and ``clk`` running. The
   clamp enable copies take the reset synchronously, so the clamps are closed
   from the third ``clk`` edge after ``rst_n`` falls. ``VDD_SW`` may be on or
   off during this step.
2. ``VDD_SW`` may be switched off only while ``ISO_STATUS`` reads 0x1, after
   a core reset or an entry sequence (section 5).
3. ``ISO_CTRL`` may be written 0 only once ``VDD_SW`` is on and stable.
4. ``test_mode`` holds every clamp open, so scan runs with ``VDD_SW`` on.

The clamps are the kit's ``AND2x2_ASAP7_75t_R`` cells. While ``VDD_SW`` is
off their slice-side inputs float, and the kit gives no figure for a cell
with a floating input.

9. Test
=======

Every flop is a scan flop. Scan shift runs with ``scan_en`` and
``test_mode`` high and both clocks at 100 MHz from the tester, and
``test_mode`` also holds every clock gate and clamp open. No capture mode is
constrained. The chains of the final layouts are listed below.

========================== ============================= ========== ======== ==========
Chains                     Ports                         Clock      Length   Run
========================== ============================= ========== ======== ==========
Top 0 and 1                ``scan_in[1:0]``,             ``clk``    2,471    AC (R43)
                           ``scan_out[1:0]``
Top 2 and 3                ``scan_in[3:2]``,             ``clk``    2,470    AC (R43)
                           ``scan_out[3:2]``
Top 4                      ``scan_in[4]``,               ``hclk``   95       AC (R43)
                           ``scan_out[4]``
Slice K, chains 0 to 5     ``scan_in_sliceK[5:0]``,      ``clk``    588      AB (R43)
                           ``scan_out_sliceK[5:0]``
Slice K, chains 6 and 7    ``scan_in_sliceK[7:6]``,      ``clk``    587      AB (R43)
                           ``scan_out_sliceK[7:6]``
========================== ============================= ========== ======== ==========

The flops have a QN output only, so each stage inverts, and a chain of odd
length returns its pattern inverted. The longest chain takes 24.71 us to load
at 100 MHz. The chains of slices 2 and 3 leave through their north clamps,
which ``test_mode`` holds open, so scan runs with ``VDD_SW`` on. In the
sign-off run of AC, shift passes setup at SS and reads the hold miss of
func, -1.2 ps at FF (AC, R43). The scan shift simulation passes on the
netlists of AC and AB: every chain shifts its listed length, the top's in
18 min (R43).

10. Hand-off views
==================

``make handoff`` writes the views below for each level into
``build/handoff/mcr_top/`` and ``build/handoff/mcr_slice/``, from the level's
final database, one OpenROAD session a view at four threads. The top's
netlist instantiates ``mcr_slice`` as a cell, so the views of both levels
are needed. Release 1.0's set was built by ``make signoff`` from the final
databases of AD and AE (R44, commit 3e827d0); the earlier set of Q and Z
took 2 min 33 s for the slice and 7 min 51 s for the top.

=============================== ====================================================== ========================
File                            Content                                                Run
=============================== ====================================================== ========================
``<level>.gds``                 layout with filler cells of every Vt, the slices       AD, AE (R44)
                                merged into the top, the fakeram macros empty cells;
                                the flow adds no metal fill
``<level>.lef``                 abstract, occupied layers bloated                      AD, AE (R44) 
``<level>.v``                   netlist without filler and tap cells, identical to     AD, AE (R44) 
                                the sign-off runs' netlists
``<level>_physical.v``          netlist with every cell                                AD, AE (R44) 
``<level>_SS.spef``,            OpenRCX extraction with the flow's cut resistances     AD, AE (R44) 
``_TT.spef``, ``_FF.spef``
``<level>_SS.lib``,             timing models, each corner written in a session of     AD, AE (R44) 
``_TT.lib``, ``_FF.lib``        its own; the top's reads the slice's model of the
                                same corner
``<level>_<mode>.sdc``          constraints of each mode (top: func, sw_off, shift;    AD, AE (R44) 
                                slice: func, shift), as sign-off reads them
=============================== ====================================================== ========================

The platform has a single RC model, so the three SPEF files of a level hold
the same values. A timing model is written from the functional constraints
without ``set_driving_cell``, because ``write_timing_model`` would count the
driver into every arc, and with a source latency of 0, which the level
above supplies. Each mode's SDC is written out with its budgets resolved, so
every input and output delay names its reference register clock pin (at SS)
and the file needs no script of the project. ``manifest.sha256`` lists the
checksum of every file. The power intent ``upf/mcr_top.upf`` is kept in the
repository and is not copied.

The slice's model was compared with the flat timing of its netlist and SPEF
on the boundary paths (``make handoff-boundary``, part of ``make signoff``).
Both runs time the top's netlist and SPEF of AE with the func constraints,
the first with the four slices as AD's netlist and SPEF, the second with the
four slices as the hand-off model of the same corner. The worst path through
each class of slice pins is given below, with the model's slack less the
flat slack (AE and AD, R44; 241 s). Inputs end at the slice's pin in the
model and at the slice's register in the flat run, so for them only the
slack compares.

============ ============== ========== ========== ==========
Check        Class          Flat (ps)  Model (ps) Difference
============ ============== ========== ========== ==========
setup, SS    broadcast      78.0       95.2       +17.2
setup, SS    admission      -4.8       1.2        +6.0
setup, SS    transmit       226.8      234.8      +8.0
setup, SS    credit         275.5      334.3      +58.8
setup, SS    configuration  176.8      180.7      +3.9
hold, FF     broadcast      -0.8       8.6        +9.4
hold, FF     admission      44.3       49.0       +4.7
hold, FF     transmit       49.2       69.5       +20.3
hold, FF     credit         2.4        12.9       +10.5
hold, FF     configuration  11.6       20.7       +9.1
============ ============== ========== ========== ==========

The flat setup slacks equal those of the flat timing check (R44). The model
is optimistic on every class in setup at SS and hold at FF, by up to 58.8 ps
(credit setup) and 20.3 ps (transmit hold); an integrator's margins must
cover that. On AE and AD two boundary paths miss flat while the model
passes them: admission setup at SS by 4.8 ps and broadcast hold at FF by
0.8 ps. On AC and AB none missed (R43). On Q and Z the model
had hidden two flat hold misses at FF (broadcast -7.8 ps, credit -0.2 ps;
R42, scripts of b79e048).

11. Not signed off
==================

The sign-off run of AE ended with ``SIGNOFF FAIL`` only on a stale pending
row of its passing DRC, and that of AD with ``SIGNOFF OPEN``. The items that
are open are listed below.

=============================== =============================================== ==============
Item                            Figure                                          Run
=============================== =============================================== ==============
Top setup and hold              setup -96.8 ps at SS on 6 endpoints (credit     AE (R44)
                                inputs), output setup -31.3 ps on
                                ``scan_out[0]``, hold -2.3 ps at FF on 4
Top clocks                      port registers up to 94.7 ps from their mean    AE (R44)
Top electrical                  3 pins over the slew limit at SS, worst         AE (R44)
                                386.4 ps
Flat timing of both levels      setup -93.3 ps at SS on 176 endpoints and       AE and AD
                                hold -3.6 ps at FF on 11; admission boundary    (R44)
                                -4.8 ps at SS
Clock insertion and skew        740.7 ps and 209.5 ps, limits 600 and 100 ps    AE and AD
                                                                                (R44)
Slice slack                     setup -77.8 ps at SS on 43 endpoints, hold      AD (R44)
                                -3.6 ps at FF on 2
Slice electrical                70 pins over the slew limit at SS               AD (R44)
Slice IR drop                   1.04% on ``VSS``, 0.88% on ``VDD``, limit       AD (R44)
                                0.4%
Slice utilization               56.7% against 54% within 2 points               AD (R44)
Mutants                         13 of 20 caught in control logic (14 needed)    AE (R44)
=============================== =============================================== ==============

No UPF-aware simulation or static low-power check has been
run, because the tools at hand cannot read the UPF. The clamps are the kit's
``AND2x2_ASAP7_75t_R`` cells, whose data input floats while ``VDD_SW`` is
off, and the kit gives no figure for a cell with a floating input.
