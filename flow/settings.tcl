set design dabih_teq
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# setup
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/$sram_master.lef]
set corners {slow fast}
set libs(slow) [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set libs(fast) [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set libs(typ) [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${sram_master}_typ_1p20V_25C.lib]
set rc_script $kit/setRC.tcl
set rc_rules $kit/rcx_patterns.rules

# corner parasitics
# sign-off times the slow corner at maximum and the fast corner at minimum RC:
# the capacitance of the nominal extraction scaled by 1.12 and 0.88, resistance
# as extracted. the flow's estimates and extractions take the same factors
set rc_capacitance {slow 1.12 fast 0.88 typ 1.0}
set sdc constraints/func.sdc
set flow_sdc {constraints/flow_margins.sdc}
set estimate_sdc {}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# floorplan
# the core holds the routed standard cells and the eight SRAMs at 52%. synthesis
# at two lanes gives 530,000 um2 of cells. scan twins, port and repair buffers and
# ties took placement to 1.2 times the synthesized area, and the clock tree and the
# hold delays at the SRAM inputs are taken to bring it to 1.3 times, 689,000 um2.
# with 1,200,800 um2 of SRAMs the core needs 3,634,200 um2, which at 1.8:1 is
# 2,557 by 1,421 um: 5,327 sites by 376 rows. the two stacks of 915 um leave a
# south band of 506 um, and the east band keeps 218 um
set site CoreSite
set core_sites 5327
set core_rows 376
set core_margin {11.34 11.34 10.08 10.08}
set west_band 320.16
set centre_column 440.16
set sram_channel 70.0
set sram_back_gap 10.0
set sram_halo 10.0
set sram_pin_gap 5.0
set sample_units {u_sample_in.*}
set sample_region_height 240.0
set back_units {u_ext_in.* u_deinterleaver.* u_demapper.*}
set back_region_height 700.0
set pin_pitch_edge 4.2
set pin_pitch_south 4.8
set pin_layer_side Metal3
set pin_layer_south Metal4
set sample_pins {smp_valid smp_ready smp_i smp_q smp_tag}
set sample_pin_edge west
set ext_port_units {}
set llr_port_units {}
set east_port_depth 70.0
set east_port_margin 20.0
set port_logic_in_regions 0
set llr_pins {llr_valid llr_ready llr_data llr_last}
set ext_pins {ext_valid ext_ready ext_llr ext_last}
set south_west_pins {scan_en test_mode scan_in scan_out bst_start bst_slots bst_tag bst_busy bst_done bst_lost rst_n}
set south_east_pins {cfg_clk cfg_rst_n cfg_req cfg_ack cfg_we cfg_addr cfg_wdata cfg_rdata}
set signal_layers Metal1-Metal5

# power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set metal5_offset 9.45
set top_width 4.0
set top_pitch 60.0
set top_offset 15.0

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains_clk 8
set scan_row_band 30.0

# spare cells
# islands on a grid over the first placement, where a bin of the pitch holds at
# least a tenth of its area in cells. the closer pitch covers the carrier loop,
# the acquisition, the pass control and the registers, whose islands add four
# gates and a flop for a fix of a 24-bit loop register or a new state bit
set spare_mix {
  sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 sg13g2_or2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 1
}
set spare_dense_mix {sg13g2_mux2_1 2 sg13g2_and2_1 2}
set spare_flop sg13g2_sdfrbpq_1
set spare_pitch 220.0
set spare_dense_pitch 160.0
set spare_logic_fill 0.1
set spare_dense_units {
  {u_dfe.loop_* u_dfe.best_freq* u_dfe.gear_floor* u_dfe.hypothesis*}
  {u_dfe.distance* u_dfe.best_distance* u_dfe.symbol_distance* u_dfe.score_*}
  {u_pass_ctrl.* u_regs.*}
}
set spare_dense_margin 40.0
set spare_macro_clearance 15.0
set spare_tie_fanout 8
set fix_signal_layers Metal3-Metal5

# placement
set place_density 0.7
set sram_output_load 0.064
set sram_buffer sg13g2_buf_2
set sram_buffer_offset 3.0
set scan_en_buffer sg13g2_buf_4

# the SRAM's bit slices are 11.24 um wide, so a span of 80 um lets a shared tie
# cell reach one pin in each of eight slices
set sram_tie_fanout 8
set sram_tie_span 80.0

# clock tree
# IHP's fanout limit of 8 holds for clock nets too, so the leaf clusters take at
# most 8 sinks. the long distance between buffers lets the trunk from the south
# pin use the largest buffers, which gave the shortest insertion of the distances
# from 160 to 800 um
set cts_cluster_size 8
set cts_buffer_distance 800.0
set cts_max_skew 0.15
set hold_margin 0.15
set setup_margin 0.1

# routing
# the cuts in global routing capacity keep Metal2 clear for pin access, which
# shortens detailed routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 20
set route_time_limit 3600
set route_start_miss 0.4

# the last repair, on sign-off's corner parasitics, pads hold to 0.1 ns, the
# margin that the SRAM data inputs needed. the earlier stages keep 0.15 ns,
# because their estimates read hold at fast about 0.04 ns better than the routed
# wires do
set signoff_hold_margin 0.1

# the last repair also pads ends that already meet its margin, by up to a delay
# cell. the released base keeps that; a derivative can turn it off
set hold_pad_met_ends 1

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set reroute_nets {}
set resize_cells {}

# derivatives
# a derivative's settings, in flow/NAME.tcl, replace those of the base that differ
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} {
  source flow/$::env(VARIANT).tcl
}
