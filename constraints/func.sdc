set clk_period 8.138
set cfg_period 40.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode, in which the clock gates follow their enables and the reset
# synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# sample in
set_input_delay {*}$at_clk -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_input_delay {*}$at_clk -max 3.3 [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports smp_ready]
set_output_delay {*}$at_clk -max 3.3 [get_ports smp_ready]

# llr out
set_input_delay {*}$at_clk -min 0.0 [get_ports llr_ready]
set_input_delay {*}$at_clk -max 3.7 [get_ports llr_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports {llr_valid llr_data[*] llr_last}]
set_output_delay {*}$at_clk -max 3.7 [get_ports {llr_valid llr_data[*] llr_last}]

# extrinsic return
set_input_delay {*}$at_clk -min 0.0 [get_ports {ext_valid ext_llr[*] ext_last}]
set_input_delay {*}$at_clk -max 5.3 [get_ports {ext_valid ext_llr[*] ext_last}]
set_output_delay {*}$at_clk -min 0.0 [get_ports ext_ready]
set_output_delay {*}$at_clk -max 5.3 [get_ports ext_ready]

# burst control
set_input_delay {*}$at_clk -min 0.0 [get_ports {bst_start bst_slots[*] bst_tag[*]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {bst_start bst_slots[*] bst_tag[*]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {bst_busy bst_done bst_lost}]
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {bst_busy bst_done bst_lost}]

# register port
set_input_delay {*}$at_cfg -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$at_cfg -max [expr {0.4 * $cfg_period}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$at_cfg -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$at_cfg -max [expr {0.4 * $cfg_period}] [get_ports {cfg_ack cfg_rdata[*]}]

# test ports, chain 8 on cfg_clk
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_cfg -min 0.0 [get_ports scan_in[8]]
set_input_delay {*}$at_cfg -max [expr {0.4 * $cfg_period}] [get_ports scan_in[8]]
set_output_delay {*}$at_cfg -min 0.0 [get_ports scan_out[8]]
set_output_delay {*}$at_cfg -max [expr {0.4 * $cfg_period}] [get_ports scan_out[8]]

# resets
# both resets are asserted asynchronously and reach only the reset synchronizers
# here, so their paths are bounded to half a clk period and have no hold check
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# sram reads
# a read is a two-cycle path, because a bank is never read in consecutive cycles
# (assertion a_no_back_to_back_read of the SRAM wrapper teq_sram_512x64) and the
# capture register loads two cycles after the read (a_read_two_cycles of the sample
# store, and the store read rule of the specification's unit interfaces)
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_multicycle_path -setup 2 -from [get_pins -of_objects $srams -filter "name == A_CLK"] -through [get_pins -of_objects $srams -filter "direction == output"]
set_multicycle_path -hold 1 -from [get_pins -of_objects $srams -filter "name == A_CLK"] -through [get_pins -of_objects $srams -filter "direction == output"]

# register port crossing
# the four-phase handshake holds address, data and read data stable while request
# and acknowledge pass through two-flop synchronizers, so a path between the clocks
# only needs to settle within one clk period, and its hold check is meaningless
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
