set libraries_only 1
source flow/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner per session
# With both corners loaded, the fast model takes the slow corner's clock-to-output, which hides
# hold misses at the top.
set corner $::env(CORNER)
foreach file [concat $liberty($corner) $macro_liberty] {
    read_liberty $file
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# margins of the revision, which also cap the pin slews of the model
set hold_uncertainty $::env(HOLD_UNCERTAINTY)
set max_transition $::env(MAX_TRANSITION)

# constraints without input driving cells
# A driving cell on the clock ports would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(LIBERTY)
