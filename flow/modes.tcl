# Partition constraints of one mode, written from the final layout with the register that the port budgets count from
set design $::env(DESIGN)
set views [file dirname $::env(STAGE_OUT)]
set_thread_count $::env(THREADS)

foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_IN)

# The reference register is picked at the slow corner with the extracted wires, as the sign-off picks it.
read_spef $views/${design}_SS.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(STAGE_OUT).sdc
