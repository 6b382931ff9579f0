# TRIG_CLK
create_clock -name trig_clk -period 12.5 [get_ports trig_clk]
set_clock_uncertainty -setup 0.35 [get_clocks trig_clk]
set_clock_uncertainty -hold 0.05 [get_clocks trig_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode: the scan muxes select D and the clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# HIT BUS
# Launched by the top's router register. The northern partitions' buses climb the side strips
# with repeaters, about 6 ns, so the top keeps 7.0 ns of the cycle. Inside, the valid bits feed
# the clock gate's enable, whose check comes 1.3 ns early because the gate sits near the root of
# the tree.
set hit_bus [get_ports {patch_valid[*] patch_code[*]}]
set_input_delay {*}$outside -max 7.0 $hit_bus
set_input_delay {*}$outside -min 0.0 $hit_bus

# CONFIGURATION
# hot_threshold comes from a trigger-domain register of the top and is timed like the hit bus.
# It fans out to the 48 threshold compares across the whole partition.
set_input_delay {*}$outside -max 7.0 [get_ports {hot_threshold[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hot_threshold[*]}]

# STRAP
# sector_id is tied at the top and never switches. A short nominal budget keeps its paths timed
# without an exception, and leaves the ring port swap and the sector select their cycle.
set_input_delay {*}$outside -max 2.0 [get_ports {sector_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sector_id[*]}]

# RESET
set_input_delay {*}$outside -max 7.5 [get_ports trig_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports trig_rst_n]

# REPORT
set report [get_ports {report_seeds[*] report_hot[*] report_face[*]}]
set_output_delay {*}$outside -max 7.5 $report
set_output_delay {*}$outside -min 0.0 $report

# RING AND POLAR EXCHANGE
# Register to register between partitions in one cycle: 5.5 ns in the sender, 1.5 ns for the
# channel and the skew between partitions, 5.5 ns in the receiver. For hold, the sender keeps its
# outputs steady for 0.2 ns after its mean clock arrival and the receiver accepts a change 0.1 ns
# before its own, which covers 0.3 ns of skew between partitions.
set exchange_out [get_ports {ringh_out[*] ringv_out[*] polar_out[*]}]
set exchange_in [get_ports {ringh_in[*] ringv_in[*] polar_in[*]}]
set_output_delay {*}$outside -max 7.0 $exchange_out
set_output_delay {*}$outside -min -0.2 $exchange_out
set_input_delay {*}$outside -max 7.0 $exchange_in
set_input_delay {*}$outside -min -0.1 $exchange_in

# TEST
# Partition chains are joined in series at the top, so scan ports carry the exchange hold margins.
set_input_delay {*}$outside -max 7.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 7.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.2 [get_ports {scan_out[*]}]
