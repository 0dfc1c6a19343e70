source flow/settings.tcl
set input $build/8_route.odb
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# cells resized and nets routed again on the routed database, from Metal2 up.
# a smaller cell fits the site of the larger, and the fill closes the gap
set block [ord::get_db_block]
set routed_again {}
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name"
  }
  lappend routed_again $net
}
foreach {name master} $resize_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  puts "resized: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend routed_again [$iterm getNet]
    }
  }
}
if {[llength $routed_again] > 0} {
  set_routing_layers -signal $signal_layers
  global_route -start_incremental
  foreach net [lsort -unique $routed_again] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "routed again: [$net getName]"
  }
  global_route -end_incremental
  detailed_route -output_drc $build/9_reroute_drc.rpt {*}$route_tool_options -bottom_routing_layer Metal2
  source tools/route_finish.tcl
  check_antennas -report_file $build/9_reroute_antennas.rpt
}

# fill
# plain fill cells only, because the decap cells break the Metal1 spacing rule
# M1.b beside some neighbours
filler_placement $fill_cells
global_connect
check_placement

# final views, before extraction drops the router's patches
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_power.v

# timing at sign-off's corner parasitics
read_corner_parasitics $build/9_final [list $sdc {*}$flow_sdc]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/9_final_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_final_electrical.rpt
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_nets [get_nets -of_objects [get_pins -of_objects $srams -filter "direction == output"]]
set sram_load [tcl::mathfunc::max {*}[lmap net $sram_nets {$net capacitance [sta::cmd_scene] max}]]
puts [format "largest SRAM output load %.1f fF, limit %.1f fF" [expr {$sram_load * 1e15}] [expr {$sram_output_load * 1e3}]]
if {$sram_load > $sram_output_load * 1e-12} {
  error "an SRAM output drives more than its data sheet allows"
}
report_design_area
foreach corner $corners {
  puts [format "slack %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 3
report_tns -min -digits 3
