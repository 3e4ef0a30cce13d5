# ============================================================================
# fourstate_wrong_copy.sed: one wrong copy in a four-state trace
# ============================================================================

# First copy on ftx1, beat 1 word 0 (the cell serial) set to ffffffff
0,/^copy [0-9]+ 1 /{/^copy [0-9]+ 1 /s/[0-9a-f]{8}$/ffffffff/}
