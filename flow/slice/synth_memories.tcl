# ============================================================================
# synth_memories.tcl: card queue arrays mapped to named flops
# ============================================================================

# Map the queue's pointer and occupancy arrays to flops while each card is
# still its own word. Left to synth, memory_share and opt_mem_widen fold the
# eight per-card words into a few wide ones, and the flops lose the
# [card][bit] names by which the rtl check pairs them with the RTL.
memory_map mcr_card_queue*
