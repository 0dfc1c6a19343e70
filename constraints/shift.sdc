set shift_period 40.0
set crossing_bound 8.138

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift, in which every flop loads its scan input, the clock gates are open
# and the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the design's capacitance limit is the smallest that any cell of the library has,
# so it tightens none. it is there for the SRAM data outputs, whose own limit the
# timer reads as zero
set_max_capacitance 0.3 [current_design]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg [at_mean_arrival cfg_clk]

# clk ports and chains 0 to 7
set clk_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*] llr_ready ext_valid ext_llr[*] ext_last bst_start bst_slots[*] bst_tag[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {smp_ready llr_valid llr_data[*] llr_last ext_ready bst_busy bst_done bst_lost scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_input_delay {*}$at_clk -max [expr {0.4 * $shift_period}] $clk_inputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs
set_output_delay {*}$at_clk -max [expr {0.4 * $shift_period}] $clk_outputs

# cfg_clk ports and chain 8
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$at_cfg -min 0.0 $cfg_inputs
set_input_delay {*}$at_cfg -max [expr {0.4 * $shift_period}] $cfg_inputs
set_output_delay {*}$at_cfg -min 0.0 $cfg_outputs
set_output_delay {*}$at_cfg -max [expr {0.4 * $shift_period}] $cfg_outputs

# resets
# with the synchronizers bypassed each reset reaches every flop of its domain
# directly, so its paths are bounded to half the shift period and have no hold check
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossing
# the functional paths between the clocks stay in the netlist while shifting, and
# keep the bound of the functional mode, because the handshake holds their data
# stable behind two-flop synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
