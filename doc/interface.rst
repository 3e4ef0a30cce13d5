.. ===========================================================================
.. interface.rst: ports, registers and behaviour seen at the ports
.. ===========================================================================

==========================================
Bobwhite-MCR interface specification
==========================================

1. Overview
===========

Bobwhite-MCR takes multicast cells from the packet processor, stores each cell
once in every slice that serves one of its destination cards, and sends one
copy to each destination card over that slice's fabric transmit port. In the
other direction it checks cells from the fabric, looks up their port bitmap and
passes them to the traffic manager. An AHB-Lite port on the SoC interconnect
clock writes the tables, the credit limits and the isolation control.

A cell is 128 bytes, carried as two 512-bit beats. Beat 0 is sent first. The
block serves 32 destination cards. Card ``c`` belongs to slice ``c / 8`` and is
local card ``c % 8`` there.

Every output of the block is 0 in every cycle in which it carries nothing
(valid low, or a field that the beat does not carry). The testbench checks
this.

2. Clocks and resets
====================

2.1 Clocks
----------

The core clock ``clk`` runs at 1.0 GHz and the interconnect clock ``hclk`` at
250 MHz. The two clocks are asynchronous.

2.2 Resets
----------

Each clock has its own active-low reset pin. Each pin enters a two-stage
synchronizer in its own domain, and every control, counter and output register
of that domain is reset synchronously from the synchronizer output. Data
registers that are read only under a valid flag have no reset. The internal reset therefore
asserts two edges after the pin falls and ends two edges after the pin rises.
The SRAM contents are not reset.

The following table gives the minimum time for which each pin must be held
low.

======== ======================= ===========================================
Pin      Minimum low time        Reason
======== ======================= ===========================================
rst_n    16 ``clk`` cycles       the AHB side must see the core reset
hresetn  4 ``hclk`` cycles       two synchronizer stages plus margin
======== ======================= ===========================================

The reset of a domain is said to end when its internal reset ends, which is
at the second rising edge of its clock after the pin rises. The cycle after
that edge is the first cycle after the reset.

2.3 Core reset alone
--------------------

A core reset (``rst_n``) discards every cell held in ingress, the slices and
egress, clears every counter, sets every credit limit and credit count to 0,
and enters the isolated state of section 7 (clamps closed, cards 16 to 31
masked, slices 2 and 3 held in reset). The group and port bitmap tables keep
their contents. Credit returns while the core is in reset are ignored.

While the core is in reset, ``pp_tready`` and ``frx_ready`` are low. The
outputs ``tm_*``, ``ftx2_*`` and ``ftx3_*`` are 0 from the second cycle of the
internal reset (``ftx2_*`` and ``ftx3_*`` because their clamps close then),
and ``ftx0_*`` and ``ftx1_*`` from the fifth, because each slice takes its
reset through a register of the top and one of its own. A copy or a cell
whose first beat has been sent when its outputs reset is cut short, so the
receiver must discard a first beat that is not followed by a last beat.
``pp_tready`` and ``frx_ready`` may rise from the first cycle after the reset,
and a beat offered in that cycle is accepted when they are high.

The AHB-Lite port keeps running. While the core is in reset, and for up to
three ``hclk`` cycles after it ends (the synchronizer into ``hclk``), every
AHB transfer ends with an ERROR response and has no effect. A transfer that
the core has not answered when the core reset asserts ends with ERROR, and its
write may or may not have taken effect. One that the core answered before the
reset may end normally, a read with the register's value from before the
reset. A transfer started in the first ``hclk`` cycle after the core reset
ends either completes normally or ends with ERROR and no effect, and either
outcome is correct.

2.4 AHB reset alone
-------------------

An AHB reset (``hresetn``) returns the AHB slave to idle with
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. Traffic through the block
continues unchanged. A transfer in progress when the reset asserts is
abandoned, and its write may or may not take effect in the core. The
interconnect's master is reset by the same pin through a synchronizer of at
least the same depth, so it issues no address phase while the slave's internal
reset is asserted, and the slave ignores any such address phase. A transfer
whose address phase is in the first cycle after the AHB reset ends is served
normally. A read then returns the current register value, never data of a
transfer from before the reset.

3. Ports of mcr_top
===================

The ports of the top level are listed below by interface. Directions are
seen from the block.

3.1 Clocks, resets and test
---------------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
clk                in    1      core clock, 1.0 GHz
rst_n              in    1      core reset, active low, asynchronous at the pin
hclk               in    1      interconnect clock, 250 MHz
hresetn            in    1      AHB reset, active low, asynchronous at the pin
scan_en            in    1      scan shift enable
test_mode          in    1      test mode; holds the clamps open
scan_in[4:0]       in    5      top chains: 0 to 3 on ``clk``, 4 on ``hclk``
scan_out[4:0]      out   5      top chain outputs
scan_in_sliceK     in    8      chains of slice K (K = 0 to 3)
scan_out_sliceK    out   8      chain outputs of slice K
================== ===== ====== =============================================

In functional operation ``scan_en`` and ``test_mode`` are 0. Scan chains are
stitched in the layout, so in the RTL every ``scan_out`` is 0.

While ``test_mode`` is 1 every clock gate is held open and the clamps are held
open, so every register that is normally loaded only on its enable loads each
cycle. ``CONTROL`` and the holding register then take the AHB write data in
every cycle, and counters such as ``RETURN_DROPS`` advance in every cycle.
Software must therefore apply a core reset or rewrite every register that it
uses before returning to functional operation.

3.2 Packet processor (AXI4-Stream, ``clk``)
-------------------------------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
pp_tvalid          in    1      beat valid
pp_tready          out   1      beat accepted when both are high
pp_tdata           in    512    cell data
pp_tlast           in    1      last beat of the cell
pp_tuser           in    10     multicast group, read on the first beat
================== ===== ====== =============================================

A cell is exactly two beats, and ``pp_tlast`` is set on the second. Gaps of
any length may occur inside and between cells. The ingress counts beats from
the last ``pp_tlast``. A packet that ends after one beat, or has more than two
beats, is discarded whole and counted in ``ING_ERRORS``. ``pp_tready`` does not
depend on ``pp_tvalid`` in the same cycle.

3.3 Traffic manager (``clk``)
-----------------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
tm_valid           out   1      beat valid
tm_ready           in    1      beat taken when both are high
tm_first           out   1      first beat of the cell
tm_last            out   1      last beat of the cell
tm_data            out   512    cell data
tm_bitmap          out   64     port bitmap of the cell's group, on both beats
tm_copies          out   7      number of ones in ``tm_bitmap``, on both beats
================== ===== ====== =============================================

Each cell is sent as two beats, first then last. While ``tm_valid`` is high
and ``tm_ready`` low, every ``tm_*`` output holds its value.

3.4 Fabric receive and credit return (``clk``)
----------------------------------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
frx_valid          in    1      beat valid
frx_ready          out   1      beat accepted when both are high
frx_first          in    1      first beat of a cell
frx_last           in    1      last beat of a cell
frx_header         in    16     cell header, with ``frx_first``
frx_data           in    512    cell data
frx_crc            in    32     CRC-32 of the cell, with ``frx_last``
fcr_valid[K]       in    1      credit return for a card of slice K
fcr_card[3K+2:3K]  in    3      local card of that return
================== ===== ====== =============================================

A beat with ``frx_first`` starts a cell. The next accepted beat must carry
``frx_last`` and completes it. A beat with ``frx_first`` while a first beat is
held replaces it, and the replaced beat is counted in ``EGR_ERRORS``. A beat
with both ``frx_first`` and ``frx_last`` is taken as a first beat. A beat
with neither flag while a first beat is held discards both beats and counts
one error. A beat without ``frx_first`` when no first beat is held is
discarded and counted in ``EGR_ERRORS``. A CRC error and a framing error
found in the same cycle count two errors. ``frx_ready`` does not depend on ``frx_valid`` in the same
cycle. The fabric may withdraw a beat before it is accepted.

A cell whose CRC-32 (section 5) differs from ``frx_crc`` is discarded and
counted in ``EGR_ERRORS``. Otherwise the port bitmap of group
``frx_header[10:1]`` is read, and a cell whose bitmap is 0 is discarded and
counted in ``EGR_EMPTY``. Every other cell goes to the traffic manager in the
order received.

A credit return on lane K (``fcr_valid[K]`` high) returns one credit of card
``8K + fcr_card[3K+2:3K]``. Each lane can return one credit in every cycle.

3.5 Fabric transmit, one port per slice (``clk``)
-------------------------------------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
ftxK_valid         out   1      beat valid (K = 0 to 3)
ftxK_first         out   1      first beat of a copy
ftxK_last          out   1      last beat of a copy
ftxK_header        out   16     copy header, with ``ftxK_first``
ftxK_data          out   512    cell data
ftxK_crc           out   32     CRC-32 of the copy, with ``ftxK_last``
================== ===== ====== =============================================

A copy is two beats in consecutive cycles. The port has no back-pressure. A
copy is sent only while its card holds a credit (section 6.3). Copies to one
card leave in the order in which their cells were accepted at ingress.
Copies to different cards of one slice take turns in round-robin order.

3.6 AHB-Lite (``hclk``)
-----------------------

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
ahb_hsel           in    1      slave select
ahb_haddr          in    16     byte address
ahb_htrans         in    2      transfer type
ahb_hwrite         in    1      write
ahb_hsize          in    3      transfer size
ahb_hwdata         in    32     write data, in the data phase
ahb_hready         in    1      previous transfer complete
ahb_hrdata         out   32     read data
ahb_hreadyout      out   1      transfer complete
ahb_hresp          out   1      0 OKAY, 1 ERROR
================== ===== ====== =============================================

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer is
passed to the core domain and takes 4 to 12 wait states, and at most 8 unless
it addresses slice 0 or 1 while the isolation sequencer is using the
configuration bus. A port table access also waits while egress receives first
beats in consecutive cycles. An ERROR is the usual two-cycle response.
``ahb_hrdata`` carries the read data in the cycle that completes an OKAY read, and is 0 in every other
cycle.

A transfer ends with ERROR and has no effect when any of these hold:

* ``ahb_hsize`` is not 2 (word), or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map of section 8;
* it writes a read-only register;
* it addresses slice 2 or 3 while ``ISO_STATUS.ISOLATED`` or ``ISO_STATUS.BUSY`` is set;
* the core is in reset (section 2.3).

Transfers complete in order, one at a time.

4. Ports of mcr_slice
=====================

The slice is hardened once and placed four times as ``u_slice0`` to
``u_slice3``. Every input and output of the slice is registered inside it,
except ``clk`` and the test inputs ``scan_en`` and ``test_mode``.

================== ===== ====== =============================================
Port               Dir   Width  Description
================== ===== ====== =============================================
clk                in    1      core clock
slice_rst_n        in    1      synchronous reset, active low, from the top
slice_id           in    2      slice number, static
bc_valid           in    1      broadcast beat valid
bc_phase           in    1      frame phase of the beat on the bus
bc_data            in    512    cell data
bc_cards           in    8      local cards of the cell, with beat 0
bc_group           in    10     group of the cell, with beat 0
adm_buffer_ok      out   1      a free buffer is assured for a new cell
adm_card_ok        out   8      room is assured in each card's queue
cr_valid           in    1      credit return
cr_card            in    3      local card of the return
cfg_valid          in    1      configuration access, in any cycle
cfg_write          in    1      write
cfg_addr           in    6      word address (section 8.3)
cfg_wdata          in    32     write data
cfg_rvalid         out   1      read data, two cycles after a read's cfg_valid; none for a read that meets the slice's reset
cfg_rdata          out   32     read data
ftx_*              out          fabric transmit, as ``ftxK_*`` in section 3.5
scan_en            in    1      scan shift enable
test_mode          in    1      test mode
scan_in            in    8      chain inputs
scan_out           out   8      chain outputs
================== ===== ====== =============================================

4.1 Frame phase
---------------

The top owns a two-cycle frame. ``bc_phase`` alternates every cycle, valid or
not, and is 0 in the cycle in which the top presents beat 0 of a cell on the
broadcast. A cell is always broadcast as beat 0 with ``bc_phase`` 0 in one
cycle and beat 1 with ``bc_phase`` 1 in the next, both with ``bc_valid`` high.
The slice takes its own phase from ``bc_phase``, so a slice released from
reset alone follows the top from its first cycle. ``bc_cards`` and
``bc_group`` are read with beat 0. A slice whose ``bc_cards`` are all 0
ignores the cell and takes no buffer.

4.2 Cell buffer and bank phases
-------------------------------

The slice holds 256 cells in two banks of four 256 x 128 SRAMs. Beat 0 of
every cell is in bank 0 and beat 1 in bank 1, at the same address. The
residue header (a 256 x 32 SRAM) holds the cell's group at that address,
in bits 9:0. With the slice's phase p taken from its input register:

========== ======================================== ============================
Phase      Bank 0 and residue header                Bank 1
========== ======================================== ============================
0          written (beat 0 of a new cell)           read (beat 1 of a copy)
1          read (beat 0 of a copy)                  written (beat 1)
========== ======================================== ============================

Each bank therefore sees one write and one read every two cycles, and a
single-port macro serves both without conflict. A new cell takes the
lowest-numbered free buffer. A buffer is free when its remaining-copy count
is 0. The count is set to the number of the cell's local cards when the cell
is written, falls by one in the cycle after each copy's bank 0 read is
issued, and frees the buffer when it reaches 0. A freed buffer can be written
again at once, because both its reads have been issued by then.

4.3 Admission
-------------

The top accepts a cell only when every slice that it selects reports
``adm_buffer_ok`` and every selected card reports ``adm_card_ok``. Between the
top's decision and the slice's bookkeeping up to ``ADMISSION_MARGIN`` cells
can be in flight, so the slice raises ``adm_buffer_ok`` only while at least
``ADMISSION_MARGIN`` buffers are free, and ``adm_card_ok[c]`` only while queue
``c`` has at least ``ADMISSION_MARGIN`` free entries. ``ADMISSION_MARGIN`` is
6 cells, and section 9 of the plan derives it from the pipeline. Both flags are 0 while
the slice is in reset. A queue or buffer overflow is a design error, and the
testbench checks that none occurs.

5. Header and CRC-32
====================

The 16-bit header of a copy carries the destination card and the group.

========== ======== ===============================================================================
Bits       Field    Value
========== ======== ===============================================================================
15:11      card     destination card, 0 to 31
10:1       group    multicast group of the cell
0          reserved 0 on transmit; ignored on receive, except that the CRC-32 covers it as received
========== ======== ===============================================================================

The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7 over a message of 1,040
bits, taken most significant bit first: ``header[15]`` to ``header[0]``, then
beat 0 ``data[511]`` to ``data[0]``, then beat 1 ``data[511]`` to ``data[0]``.
The register starts at 0xFFFFFFFF, no bit is reflected, and the result is
inverted. This is the CRC-32/BZIP2 parameter set, whose check value over the
ASCII string "123456789" is 0xFC891918. The same CRC is sent on ``ftxK_crc``
and checked on ``frx_crc``.

6. Multicast operation
======================

6.1 Ingress
-----------

The group table holds a 32-bit card bitmap for each of the 1,024 groups. Bit
``c`` selects card ``c``. Ingress reads the entry of ``pp_tuser`` on the first
beat of a cell. While cards 16 to 31 are masked (section 7), their bits are
cleared from every waiting cell in every cycle, before the admission check. A
cell with no card left is discarded and counted in ``ING_EMPTY``, which also
frees a cell that was waiting only for switched cards when isolation began.

The ingress holds complete cells only. It broadcasts a cell when both beats
are held, the admission check passes and the frame phase allows, to every
slice at once, with each slice's eight bits of the bitmap on its
``bc_cards``. Cells are broadcast in the order accepted. At full rate the
ingress accepts one beat in every cycle and broadcasts one cell every two
cycles.

6.2 Copy order
--------------

Each slice keeps a pointer queue for each of its eight cards, ``QUEUE_DEPTH``
entries deep. A written cell's buffer index is pushed into the queue of every
selected local card. In every cycle of phase 0 the card-select loop takes,
among the cards whose queue is not empty and whose credit count is above 0 and
while ``SELECT_ENABLE`` is set, the next card in round-robin order after the
last one served, pops its queue and takes one credit. The copy's reads follow
in the next cycle of phase 1 (bank 0) and phase 0 (bank 1), and the copy
leaves on ``ftx`` with the header of section 5. After a reset the first card
served is free.

The first beat of the first copy of a cell leaves at most 16 cycles after the
edge that accepts the cell's first beat, when beat 1 follows in the next
cycle and no other cell and no credit holds it back. At full rate each slice writes one cell and sends one copy
every two cycles.

6.3 Credits
-----------

Each card has an 8-bit credit limit and a 9-bit signed credit count. A copy
may start only while the count is above 0. In every cycle the count of a card
moves by three terms, all applied together:

* minus one for a copy started to the card;
* plus one for an accepted credit return;
* plus the new limit less the old one, for a write to the card's
  ``CREDIT_LIMIT``.

A return is accepted only while the count after this cycle's copy is below the
old limit. Otherwise it is dropped and counted in ``RETURN_DROPS``. A copy, a
return and a limit write in one cycle therefore lose nothing. Lowering a limit
below the credits in use makes the count negative, and copies resume when it
is above 0 again.

After a core reset, or the reset that ends isolation, every limit and count is
0, so late returns from before the reset are dropped. Software must write a
card's limit only once the far end has returned the credits of every copy
sent before the reset, or has been reset itself.

6.4 Egress
----------

Egress accepts one beat every cycle at full rate. Cells leave on the
traffic-manager port in the order in which they arrived. When the traffic
manager holds ``tm_ready`` low, cells collect in egress, and ``frx_ready``
falls before any can be lost.

6.5 Credit returns
------------------

Each credit lane is registered at the west edge and passed to its slice.
Returns for cards 16 to 31 are dropped and counted in ``CREDIT_DROPS`` while
slices 2 and 3 are held in reset by isolation. A return already past the west
edge register when that reset asserts is lost without being counted, which is
harmless because the credit counts restart at 0.

7. Isolation of slices 2 and 3
==============================

Slices 2 and 3 run on the switched supply ``VDD_SW``. Their outputs pass
through clamps in always-on logic, which force them to 0 when closed. The
clamps are held open while ``test_mode`` is high.

7.1 States and sequences
------------------------

``ISO_CTRL.ISOLATE`` requests the state. The sequencer moves between the two
states below, and ``ISO_STATUS`` shows where it is.

========== ================================= ======================================
State      Condition                         ISO_STATUS
========== ================================= ======================================
active     clamps open, cards unmasked       ISOLATED 0, BUSY 0
isolated   clamps closed, cards 16 to 31     ISOLATED 1, BUSY 0
           masked, slices 2 and 3 in reset
========== ================================= ======================================

Entry, when ``ISOLATE`` is written 1 in the active state, runs these steps:

1. cards 16 to 31 are masked at ingress (BUSY is set);
2. 16 cycles pass, so that every broadcast already started has reached the
   slices' queues;
3. ``SELECT_ENABLE`` of slices 2 and 3 is cleared;
4. 32 cycles pass, longer than the copy pipeline, so that no copy is cut;
5. the ``QUEUED`` counts of slices 2 and 3 are read and added to
   ``ISO_DISCARDS``;
6. the clamps close and slices 2 and 3 are put in reset (ISOLATED is set and
   BUSY cleared).

Exit, when ``ISOLATE`` is written 0 in the isolated state, runs these steps:

1. the reset of slices 2 and 3 is released (BUSY is set);
2. 8 cycles pass, so that the slices' outputs are at their reset values;
3. the clamps open and cards 16 to 31 are unmasked (ISOLATED and BUSY are
   cleared).

Software must write ``ISOLATE`` = 0 only once ``VDD_SW`` is on and
stable. A write of ``ISOLATE`` during a sequence is stored and acted on when the
sequence ends. A core reset enters the isolated state from the second cycle of
its internal reset, with the clamps closed and slices 2 and 3 in reset, so
that the clamps never open onto an unpowered slice. Only a write of
``ISOLATE`` = 0 opens them.

7.2 Traffic during isolation
----------------------------

While cards 16 to 31 are masked, no new copy for them is queued. Copies
already queued in slices 2 and 3 when ``SELECT_ENABLE`` is cleared are never
sent, and are counted in ``ISO_DISCARDS``. Every copy that leaves ``ftx2`` or
``ftx3`` is whole. Cards 0 to 15 are served without a pause.

8. Registers
============

Every register is 32 bits wide and accessed by word. Reserved bits read 0 and
ignore writes.

8.1 Address map
---------------

The address map is given below.

=============== ================== ==============================================
Address         Name               Description
=============== ================== ==============================================
0x0000-0x0FFC   GROUP_TABLE[g]     card bitmap of group g = addr[11:2]
0x2000-0x3FFC   PORT_TABLE         port bitmap of group g = addr[12:3]
0x4000-0x401C   control            section 8.2
0x5000-0x53FC   SLICE[K]           slice K at 0x5000 + 0x100 K, section 8.3
=============== ================== ==============================================

A port bitmap entry is written as two words. The word at 0x2000 + 8g
(bits 31:0) loads a holding register, and the word at 0x2000 + 8g + 4 (bits
63:32) writes the whole 64-bit entry from the holding register and the new
upper word, so a lookup never sees half of a new entry. A write to the upper
word alone writes whatever the holding register holds. Reads of either word
return the stored entry. The holding register is cleared by a core reset.

A table access waits for a cycle in which the table macro is free of lookups,
which have priority. A lookup in a cycle before the write reads the old entry
and one after it reads the new entry.

8.2 Control registers
---------------------

The control registers are listed below. Counters are 16 bits, wrap, and are
cleared by a core reset.

======== ================ ====== ======== =====================================
Offset   Name             Access Reset    Description
======== ================ ====== ======== =====================================
0x4000   ISO_CTRL         RW     0x1      bit 0 ISOLATE: isolated state requested
0x4004   ISO_STATUS       RO     0x1      bit 0 ISOLATED, bit 1 BUSY
0x4008   ING_ERRORS       RO     0        packets of other than two beats
0x400C   ING_EMPTY        RO     0        cells with no card left
0x4010   EGR_ERRORS       RO     0        received cells with a bad CRC or framing
0x4014   EGR_EMPTY        RO     0        received cells with an empty bitmap
0x4018   CREDIT_DROPS     RO     0        returns to cards of isolated slices
0x401C   ISO_DISCARDS     RO     0        copies discarded at isolation entry
======== ================ ====== ======== =====================================

8.3 Slice registers
-------------------

Each slice has the registers below, at 0x5000 + 0x100 K + offset. The slice's
``cfg_addr`` is the offset divided by 4. A slice's registers are reset by its
own reset.

======== ================ ====== ======== =====================================
Offset   Name             Access Reset    Description
======== ================ ====== ======== =====================================
0x00+4c  CREDIT_LIMIT[c]  RW     0        bits 7:0, limit of local card c
0x20     CONTROL          RW     0x1      bit 0 SELECT_ENABLE
0x24     QUEUED           RO     0        bits 7:0, copies in all eight queues
0x28     RETURN_DROPS     RO     0        bits 15:0, returns dropped at the limit
0x40+4c  CREDIT_COUNT[c]  RO     0        bits 8:0, signed count, sign-extended
======== ================ ====== ======== =====================================

Offsets not in the table are not in the register map.

9. Requests that meet
=====================

Where two requests meet on one address or resource the outcome is as below.

================================= ===========================================
Case                              Outcome
================================= ===========================================
lookup and AHB access, one table  the lookup goes first, the access takes
                                  the next free cycle
copy, return and limit write on   all three apply in the same cycle
one card                          (section 6.3)
bank write and copy read          never meet: phases of section 4.2
cell write to a freed buffer      allowed once the last copy's reads are issued
isolation entry and a waiting     the cell loses cards 16 to 31, and goes
cell for cards 16 to 31           or is discarded (section 6.1)
isolation and a copy on ftx2/3    the copy completes before the clamps close
ISOLATE written during a sequence stored, acted on after the sequence
core reset and AHB transfer       ERROR, or normal if answered before the
                                  reset (section 2.3)
AHB reset and AHB transfer        abandoned, write effect free (section 2.4)
core reset and a copy or cell     cut short, receiver discards (2.3)
access in the first cycle after   served normally (AHB reset) or either
a reset                           outcome of section 2.3 (core reset)
================================= ===========================================
