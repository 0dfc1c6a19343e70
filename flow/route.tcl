source flow/settings.tcl
set input $build/7_groute.odb
set clock_tree_built 1
source flow/setup.tcl
source flow/incremental.tcl
set_propagated_clock [all_clocks]

# detailed route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/8_route_drc.rpt {*}$route_tool_options
foreach file $estimate_sdc {
  read_sdc $file
}
source tools/route_repair.tcl

# last repair at sign-off's parasitics
# the router's own extraction reads setup about 0.1 ns better at slow and hold
# 0.05 ns better at fast than sign-off's corner parasitics, so the last round
# repairs on these, with scan_en free for the shift paths. the constraints read
# here take back the raised port hold of the router's repair
source flow/corner_rc.tcl
read_corner_parasitics $build/8_route_repair [list $sdc {*}$flow_sdc]
foreach corner $corners {
  puts [format "slack before the last repair %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set before [snapshot]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup_margin $setup_margin -hold_margin $signoff_hold_margin {*}$last_repair_tool_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set touched [changed_nets $before]
destroy_wires $touched
global_route -end_incremental
puts "nets rerouted after the last repair: [dict size $touched]"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/8_route_drc.rpt {*}$route_tool_options
}

# antennas on the detailed routes
# the router's checker reads some SRAM input nets lower than OpenROAD's (198
# against 224 on one address net), so the routed nets are repaired to a margin
set before [snapshot]
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
set touched [changed_nets $before]
destroy_wires $touched
global_route -end_incremental
puts "nets rerouted after the antenna repair: [dict size $touched]"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/8_route_drc.rpt {*}$route_tool_options
}
source tools/route_finish.tcl
read_corner_parasitics $build/8_route_repair [list $sdc {*}$flow_sdc]
foreach corner $corners {
  puts [format "slack after the last repair %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
check_antennas -report_file $build/8_route_antennas.rpt

write_db $build/8_route.odb
