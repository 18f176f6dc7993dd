# Warehou-NPD implementation constraints of the ECO revision: functional mode with scan_enable released

source eco/npd_detector_eco_func.sdc

# Mode
# Releasing scan_enable puts the shift paths into SI beside the functional ones,
# so placement, sizing and hold repair treat both modes in one session. Shift
# setup at 1250 ps is stricter than at its own 10 ns, and hold does not depend
# on the period.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}$det_outside -max 250 [get_ports scan_enable]
set_input_delay {*}$det_outside -min 0 [get_ports scan_enable]
set_input_delay {*}$fab_outside -max 250 -add_delay [get_ports scan_enable]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_enable]

# scan_enable changes only between shift and capture, several shift cycles
# apart, so its own fan-out tree is sized for slew and left out of setup.
set_false_path -setup -from [get_ports scan_enable]
