source flow/settings.tcl
# the ECO starts from the routed metal-only revision, so that it keeps the lock check
# that the revision wired from spare cells
set base build/${design}_fix
set clock_tree_built 1

# routed revision at the budgets of the next stepping
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/9_final.odb
read_sdc constraints/eco_func.sdc
source flow/corner_rc.tcl
set_dont_use $dont_use
source tools/router.tcl
source flow/incremental.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# port slacks
proc port_slack {ports side delay} {
  set slack Inf
  foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc report_ports {title} {
  puts "ports $title"
  puts [format "  %-44s %10s %10s" ports setup hold]
  foreach {side pattern} {
    from {smp_valid smp_i[*] smp_q[*] smp_tag[*]}
    to smp_ready
    from llr_ready
    to {llr_valid llr_data[*] llr_last}
  } {
    set ports [get_ports $pattern]
    puts [format "  %-44s %10.3f %10.3f" "$side $pattern" [port_slack $ports $side max] [port_slack $ports $side min]]
  }
}

# figures of the revision
foreach pass {first second} {
  foreach corner $corners {
    read_spef -corner $corner $base/9_final_$corner.spef
  }
  if {$pass eq "first"} {
    read_sdc constraints/eco_func.sdc
    set_propagated_clock [all_clocks]
  }
}
report_ports "of the revision layout"
set start [snapshot]
remove_fillers

# sample-in pins to the north edge
# the pins keep their order from the west edge and run east from above the middle
# of the west band, over the sample-in flops. each port's buffer and diode go to
# the top row under its pin, so that the port nets stay short, and join the
# sample-in region, which the legalizer keeps other cells out of
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set north_layer Metal4
set north_pitch 4.8
set sample {}
foreach group $sample_pins {
  lappend sample {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set first_x [expr {$core_left + ($west_band - $sram_halo) / 2.0 - ([llength $sample] - 1) * $north_pitch / 2.0}]

set_routing_layers -signal $signal_layers
global_route -start_incremental
set locked [lock_cells]
set touched [dict create]
set sample_group [$block findGroup sample]
set x $first_x
foreach name $sample {
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_top] -force_to_die_boundary
  set net [$block findNet $name]
  dict set touched [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL"} {
      $sample_group addInst $inst
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_top - $row_height) * $dbu)}]
    foreach other [signal_nets $inst] {
      dict set touched [$other getName] $other
    }
  }
  set x [expr {$x + $north_pitch}]
}
detailed_placement
unlock_cells $locked
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "sample-in pins moved: [llength $sample], nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt {*}$route_tool_options

# repair at sign-off's corner parasitics
read_corner_parasitics $build/eco_route [list constraints/eco_func.sdc]
report_ports "after rerouting"
set moved [snapshot]

# the SRAM output nets are kept out of repair_design, as in the base flow, because
# the timer reads their pins' capacitance limit as zero. hold is repaired only
# where it fails, since the base margin of 0.15 ns would pad some 600 endpoints
# across the block that the ECO leaves as they are
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_nets [get_nets -of_objects [get_pins -of_objects $srams -filter "direction == output"]]
global_route -start_incremental
set locked [lock_cells]
set_dont_touch [all_registers]
set_dont_touch $sram_nets
# the revision's spare gates and the nets that it wired stay as it left them
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets fix_*]
puts "kept as the revision wired them: [llength [get_nets fix_*]] nets"
unset_case_analysis [get_ports scan_en]
repair_design
unset_dont_touch $sram_nets
repair_timing -setup_margin $setup_margin -hold_margin 0.0
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [all_registers]

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $moved $name] || [lindex [dict get $moved $name] 0] ne $master} {
    $inst setPlacementStatus PLACED
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
}
detailed_placement
unlock_cells $locked
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted after repair: [dict size $touched]"
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/eco_route_drc.rpt {*}$route_tool_options
}
source tools/route_finish.tcl
check_antennas -report_file $build/eco_antennas.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement

# final views
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_power.v

# timing at sign-off's corner parasitics
read_corner_parasitics $build/9_final [list constraints/eco_func.sdc]
report_ports "of the ECO layout"
report_checks -from [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*] llr_ready}] -path_delay max -digits 3 -fields {slew cap fanout} > $build/eco_inputs.rpt
report_checks -to [get_ports {smp_ready llr_valid llr_data[*] llr_last}] -path_delay max -digits 3 -fields {slew cap fanout} > $build/eco_outputs.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/9_final_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_final_electrical.rpt
report_design_area
foreach corner $corners {
  puts [format "slack %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 3
report_tns -min -digits 3

# changes against the revision
set final [snapshot]
set added 0
set resized 0
set shifted 0
dict for {name cell} $final {
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[lrange [dict get $start $name] 1 2] ne [lrange $cell 1 2]} {
    incr shifted
  }
}
set removed 0
foreach name [dict keys $start] {
  if {![dict exists $final $name]} {
    incr removed
  }
}
puts "cells of the revision: [dict size $start], added $added, moved $shifted, resized $resized, removed $removed"
