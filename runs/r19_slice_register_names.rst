.. ===========================================================================
.. r19_slice_register_names.rst: queue register names and the rtl check
.. ===========================================================================

=====================================
R19 Slice register names
=====================================

1. Cause
========

The ``rtl`` check of R17 left 118 registers of the RTL and 102 of the final
netlist without a partner, all in ``u_queue``, and 1,517 registers, 15
outputs and 4 macro inputs that depend on them unproved. The queue keeps
three unpacked arrays of eight 4-bit words (``write_pointer``,
``read_pointer`` and ``occupancy``, one word a card at ``QUEUE_DEPTH`` 15),
which ``read_slang`` reads as memories.

* The check maps the RTL with ``memory_collect`` and ``memory_map`` and keeps
  one word a card, so its names are ``u_queue.<array>[card][bit]``, for
  example ``u_queue.write_pointer[2][2]`` and ``u_queue.occupancy[5][0]``.
* The flow's synthesis runs ``synth -run :fine`` first. There,
  ``memory_share`` merges the eight constant-address write ports and
  ``opt_mem_widen`` reshapes each array to 2 words of 16 bits, so the flops
  are named by the wide words, for example ``u_queue.occupancy[0][10]`` and
  ``u_queue.write_pointer[1][13]``. The final netlist keeps these names.

The 24 names that agree as text are no partners either: after the widening,
netlist bit ``[1][0]`` holds RTL bit ``[4][0]``.

2. Fix
======

``flow/slice/synth_memories.tcl`` runs ``memory_map`` on ``mcr_card_queue``
in the synthesis flow's canonicalize step, before ``synth`` can merge and
widen the arrays, so the flops keep the ``[card][bit]`` names. It is limited
to that module, because a global ``memory_map`` would bypass the flow's
``SYNTH_MEMORY_MAX_BITS`` guard. The RTL is unchanged.

3. Result
=========

Synthesis of the slice with and without the step, each followed by
``signoff run --only rtl`` on its own synthesized netlist and database (in a
scratch folder, with a copy of the slice configuration pointing at them),
gave the figures below. The run without the step reproduces the failure of
R17, so using the synthesized database does not hide it.

============================================ ============== ================
Item                                         Without step   With step
============================================ ============== ================
Registers without partner (RTL / netlist)    118 / 102      none
Outputs proved                               590 of 605     605 of 605
Registers                                    1,518 of 4,624 4,592 of 4,720
                                             differ         proved, 128 by
                                                            random cycles
Macro inputs proved                          1,151 of 1,155 1,155 of 1,155
Synthesized cells                            29,107         29,409
Synthesized area (um2)                       15,284         15,323
============================================ ============== ================

The 128 registers left to random cycles (``u_read.lane_partial``, 64 runs of
20,000 cycles with no difference) were undecided before the change too.
Register count is unchanged at 4,702, and ``size`` passes.

4. Open
=======

The routed slice of R16 and R17 predates the step, so its whole run still
fails ``rtl`` and the row stays in ``signoff/pending`` until the slice is
built again. The step covers ``mcr_card_queue`` only. An unpacked array in
another slice module would meet the same folding.
