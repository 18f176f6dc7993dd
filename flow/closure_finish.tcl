# Final database and timing after the spacing rounds
set ::typical_corner 1
source flow/setup.tcl
source flow/clock_slew.tcl
set ::clock_tree_built 1
load_design closure/routed

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
check_antennas -report_file $reports/antennas_final.txt

# Final database
# Both are written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/final_hold_fast.txt
report_corner_slack "final"
report_design_area

# Clock-pin slew at TT
# The final database may leave no clock pin over the limit.
if {[llength [report_clock_slew final $::env(CLOCK_SLEW_LIMIT_PS)]]} {
    error "final: clock pins over $::env(CLOCK_SLEW_LIMIT_PS) ps at TT"
}
