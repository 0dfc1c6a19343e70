source flow/settings.tcl
set input $build/6_cts.odb
set clock_tree_built 1
source flow/setup.tcl
foreach file $estimate_sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# global route
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build/7_groute_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
# the SRAM output nets stay as placement left them, because the timer reads their
# pins' capacitance limit as zero and repair would buffer every one again
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_nets [get_nets -of_objects [get_pins -of_objects $srams -filter "direction == output"]]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
set_dont_touch $sram_nets
repair_design
unset_dont_touch $sram_nets
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# antennas
repair_antennas $diode_cell
check_placement
estimate_parasitics -global_routing

# reports
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/7_groute_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/7_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_groute_electrical.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

write_db $build/7_groute.odb

# detailed routing starts only from global routes without overflow, which
# global_route has made sure of, and within 5% of the clock
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_start_miss} {
  error "setup misses by [format %.3f [expr {-$worst}]] ns on the global routes, more than $route_start_miss ns"
}
