# Fill, final database and timing of the ECO revision
set ::typical_corner 1
source flow/setup.tcl
source flow/clock_slew.tcl
source eco/common.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
read_db $eco_dir/routed.odb
prepare_design
set block [ord::get_db_block]

set file [open $eco_dir/nets.txt]
set nets [dict create]
foreach name [gets $file] {
    dict set nets $name [$block findNet $name]
}
close $file

set unrouted {}
dict for {name net} $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wires after routing, for example [lindex $unrouted 0]"
}
check_antennas -report_file $reports/antennas_eco.txt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ECO database
# Both are written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $::corners {
    read_spef -corner $corner $eco_dir/final.spef
}
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_hold_fast.txt
report_corner_slack "eco after"
report_port_slack after
report_design_area

# Clock-pin slew at TT
# The ECO keeps the base's tree, and its database may leave no clock pin over
# the limit either.
if {[llength [report_clock_slew "eco after" $::env(CLOCK_SLEW_LIMIT_PS)]]} {
    error "eco: clock pins over $::env(CLOCK_SLEW_LIMIT_PS) ps at TT"
}
