# Warehou-NPD scan shift mode, ECO revision (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz. The tester drives them from one shift clock,
# in phase, so they are timed as related clocks of the same waveform.
create_clock -name det_clk -period 10000 [get_ports det_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs carry 10% each way
# in place of the 5% above.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Scan chains
# Chains 0 to 6 run on det_clk and chain 7 on fab_clk.
set det_outside [at_mean_arrival det_clk]
set fab_outside [at_mean_arrival fab_clk]

set det_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$det_outside -max 2000 $det_scan_in
set_input_delay {*}$det_outside -min 0 $det_scan_in

set det_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$det_outside -max 2000 $det_scan_out
set_output_delay {*}$det_outside -min 0 $det_scan_out

set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[7]}]

# Scan enable
# scan_enable reaches the flops and clock gates of both clocks, so it gets a
# budget against each, as the chains' ports have.
set_input_delay {*}$det_outside -max 2000 [get_ports scan_enable]
set_input_delay {*}$det_outside -min 0 [get_ports scan_enable]
set_input_delay {*}$fab_outside -max 2000 -add_delay [get_ports scan_enable]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_enable]

# det_clk interfaces
# The functional budgets stay in place so that every port is timed in shift
# too, with the 650 ps of samples and decisions of this revision.
set_input_delay {*}$det_outside -max 650 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$det_outside -min 0 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$det_outside -max 500 [get_ports det_rst_n]
set_input_delay {*}$det_outside -min 0 [get_ports det_rst_n]
set_input_delay {*}$det_outside -max 550 [get_ports {neighbor_valid neighbor_bits[*]}]
set_input_delay {*}$det_outside -min 0 [get_ports {neighbor_valid neighbor_bits[*]}]
set_output_delay {*}$det_outside -max 650 [get_ports {decision_valid decision_bits[*]}]
set_output_delay {*}$det_outside -min 0 [get_ports {decision_valid decision_bits[*]}]
set_input_delay {*}$det_outside -max 600 [get_ports {decoder_in_valid decoder_in_data[*]}]
set_input_delay {*}$det_outside -min 0 [get_ports {decoder_in_valid decoder_in_data[*]}]
set_output_delay {*}$det_outside -max 600 [get_ports {decoder_out_valid decoder_out_data[*]}]
set_output_delay {*}$det_outside -min 0 [get_ports {decoder_out_valid decoder_out_data[*]}]

# fab_clk interfaces
set_input_delay {*}$fab_outside -max 2000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Crossings
# With both clocks from the one shift clock, a path from one into the other,
# the functional crossings and scan_enable's budget against the other clock
# among them, is timed for setup at the 10 ns shift period. No chain crosses
# between the clocks. Their trees are not balanced against each other, so a
# hold check between them would judge the skew of two trees that the shift
# clock's edge reaches apart; the synchronizers take the functional
# crossings, and scan_enable keeps its hold check against the clock of each
# flip-flop and clock gate that it reaches.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks fab_clk]
