# ============================================================================
# abstract.tcl
# Abstract LEF of a routed top
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)

# Every layer that the top uses is blocked over the die, so chip
# integration sees the outline, the pins and the layers it may not use.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
