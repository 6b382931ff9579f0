# TRIG_CLK
create_clock -name trig_clk -period 50.0 [get_ports trig_clk]
set_clock_uncertainty -setup 0.35 [get_clocks trig_clk]
set_clock_uncertainty -hold 0.05 [get_clocks trig_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode: every flop takes its scan input and the clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival trig_clk]

# FUNCTIONAL PORTS
set functional_in [get_ports {trig_rst_n sector_id[*] patch_valid[*] patch_code[*] hot_threshold[*] ringh_in[*] ringv_in[*] polar_in[*]}]
set functional_out [get_ports {report_seeds[*] report_hot[*] report_face[*] ringh_out[*] ringv_out[*] polar_out[*]}]
set_input_delay {*}$outside -max 20.0 $functional_in
set_input_delay {*}$outside -min 0.0 $functional_in
set_output_delay {*}$outside -max 20.0 $functional_out
set_output_delay {*}$outside -min 0.0 $functional_out

# SCAN CHAINS
# The top joins partition chains in series, so the chain ends keep the hold margins of the
# functional exchange between partitions.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {scan_out[*]}]
