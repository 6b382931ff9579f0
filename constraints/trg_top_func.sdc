# CLOCKS
create_clock -name trig_clk -period 12.5 [get_ports trig_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
# The SRAMs have a typical view only, so they take 10% where the cells take 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# TEST CONTROLS
set test_controls [get_ports {test_mode scan_en}]
set signoff [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
if {$signoff} {
  # Both stay low in functional mode. The flow leaves them free, so that repair also sees the shift paths.
  set_case_analysis 0 $test_controls
}

# BOARD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets. The design limit below
# is the one that those pins are held to instead.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# TRIG_CLK: HIT LINKS, TRIGGER WORD, TEST PORTS OF CHAINS 0 TO 6
set trig_inputs [get_ports {hit_valid* hit_chan*}]
set trig_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set trig_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set trig_edge [at_mean_arrival trig_clk]
set_input_delay {*}$trig_edge -max 5.6 $trig_inputs
set_input_delay {*}$trig_edge -min 0.0 $trig_inputs
set_output_delay {*}$trig_edge -max 5.0 [get_ports trig_word*]
set_output_delay {*}$trig_edge -min 0.0 [get_ports trig_word*]
set_input_delay {*}$trig_edge -max 6.25 [concat $trig_test_inputs $test_controls]
set_input_delay {*}$trig_edge -min 0.0 [concat $trig_test_inputs $test_controls]
set_output_delay {*}$trig_edge -max 6.25 $trig_test_outputs
set_output_delay {*}$trig_edge -min 0.0 $trig_test_outputs

# FAB_CLK: AHB-LITE, TEST PORTS OF CHAIN 7
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set fab_edge [at_mean_arrival fab_clk]
set_input_delay {*}$fab_edge -max 10.0 $fab_inputs
set_input_delay {*}$fab_edge -min 0.0 $fab_inputs
set_output_delay {*}$fab_edge -max 10.0 $fab_outputs
set_output_delay {*}$fab_edge -min 0.0 $fab_outputs
set_input_delay {*}$fab_edge -max 6.25 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0.0 [get_ports {scan_in[7]}]

# With scan_en held low no flop captures scan_in, so its setup is not checked in functional mode.
# Shift mode times these paths, and the hold check stays. The scan input check shows on the routed
# netlists that scan_in reaches only scan data pins whose enable is scan_en.
if {$signoff} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
set_output_delay {*}$fab_edge -max 6.25 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[7]}]

# Left free in the flow, the enables would be timed as data into both domains, the reset tree
# included. Neither changes within a functional or a shift sequence and signoff holds both by case
# analysis, so the flow times only the paths behind them.
if {!$signoff} {
  set_false_path -from $test_controls
}

# RESETS
# trig_rst_n asserts asynchronously and is released by a two-flop synchronizer in each clock domain.
# A bound instead of a port delay keeps the release and the test bypass timed, and the hold
# check goes because a late release only costs the synchronizer one more cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trig_rst_n]
set_false_path -hold -from [get_ports trig_rst_n]

# fab_rst_n is the AHB-Lite bus reset. The chip releases it on a fab_clk edge and the fabric flops
# behind the AHB port take it without a synchronizer, so its release gets the AHB input budget and
# is timed for recovery and removal at those flops.
set_input_delay {*}$fab_edge -max 10.0 [get_ports fab_rst_n]
set_input_delay {*}$fab_edge -min 0.0 [get_ports fab_rst_n]

# CROSSINGS: BRIDGE HANDSHAKE AND FROZEN FLAG
# Request, acknowledge and the frozen level each enter a two-flop synchronizer. The bound keeps the
# wire short against the receiving period, and hold has no meaning between unrelated clocks.
set fab_to_trig_sync [get_cells {u_cfg_bridge.u_req_sync.meta*}]
set trig_to_fab_sync [get_cells {u_cfg_bridge.u_ack_sync.meta* u_history.u_frozen_sync.meta*}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_trig_sync
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_trig_sync
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks trig_clk] -to $trig_to_fab_sync
set_false_path -hold -from [get_clocks trig_clk] -to $trig_to_fab_sync

# CROSSINGS: BRIDGE HELD DATA
# The held address, write flag and write data are loaded before the request rises and are read only
# once the synchronized request is high, at least one trig_clk period later. The response is loaded
# with the acknowledge and read once the synchronized acknowledge is high, at least one fab_clk
# period later. A 10 ns bound covers both.
set held_request [get_cells {u_cfg_bridge.address* u_cfg_bridge.write*}]
set held_response [get_cells {u_cfg_bridge.response_data* u_cfg_bridge.response_error*}]
set_max_delay 10.0 -ignore_clock_latency -from $held_request -to [get_clocks trig_clk]
set_false_path -hold -from $held_request -to [get_clocks trig_clk]
set_max_delay 10.0 -ignore_clock_latency -from $held_response -to [get_clocks fab_clk]
set_false_path -hold -from $held_response -to [get_clocks fab_clk]
