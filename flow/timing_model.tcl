# Liberty view of the routed block in one mode at one corner
# Each view gets a session of its own. With both corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set libraries [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DATABASE_DIR)/final.odb
read_spef $::env(DATABASE_DIR)/final.spef

# The mode's constraints without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set view [dict get {func {} shift shift_} $::env(MODE)]$corner
set source [open $::env(MODEL_SDC)]
set copy [open $handoff/${design}_model_$view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $handoff/${design}_model_$view.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
