source flow/settings.tcl
set input $build/7_groute.odb
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# detailed route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/8_route_drc.rpt {*}$route_tool_options

# repair on extracted wires
source tools/route_repair.tcl
check_antennas -report_file $build/8_route_antennas.rpt

write_db $build/8_route.odb
