set_thread_count $::env(THREADS)

# one mode of the routed tile at the slow corner, on its parasitics, as the sign-off times it
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(IN_FILE)
read_spef $::env(SPEF)

# The constraints take their reference pin from the routed tree, so the written copy names that pin
# and needs no helper in the reading tool.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
