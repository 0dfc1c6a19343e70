source flow/settings.tcl
set input $build/4_scan.odb
source flow/setup.tcl

# port buffers
# the mode inputs stand under case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] -buffer_cell $scan_en_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# the buffer of a sample, extrinsic or LLR port joins the region of the cells
# behind it, and so stands by its pin
if {$port_logic_in_regions} {
  set block [ord::get_db_block]
  foreach port [get_ports [concat $sample_pins $ext_pins $llr_pins]] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
      }
      foreach pin [$buffer getITerms] {
        if {$pin eq $iterm || [$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [[$pin getNet] getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
            $group addInst $buffer
          }
        }
      }
    }
  }
}

# placement
# the timer reads the capacitance limit of the SRAM outputs as zero, so placement
# keeps off their nets, which its own repair would buffer far from the pins
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_nets [get_nets -of_objects $sram_outputs]
set_dont_touch $sram_nets
global_placement -timing_driven -skip_initial_place -density $place_density
unset_dont_touch $sram_nets

# sram outputs
# a data pin drives at most 64 fF, and the stores select among their banks away
# from the stacks, so each SRAM output gets a buffer in front of its pin
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin $sram_outputs {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set step [expr {[[$iterm getInst] getOrient] eq "MX" ? $sram_buffer_offset : -$sram_buffer_offset}]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu) + $step}]
  insert_buffer -net [get_name [get_nets -of_objects $pin]] -buffer_cell $sram_buffer \
    -buffer_name sram_output -net_name sram_output -location [list $x $y]
}
estimate_parasitics -placement

# repair
# scan_en and test_mode are case ports in the functional constraints, and get their
# buffer trees only when repair takes them in
repair_design {*}$repair_design_tool_options

# shared ties at the SRAMs
# repair gives every tied SRAM input a tie cell of its own. the tied pins of one
# value along an SRAM's pin edge share a tie cell in groups of up to the fanout
# limit, placed in front of the group. the shared nets are set dont_touch,
# because the clock tree builder and the later repairs split them again
foreach sram $srams {
  set inst [sta::sta_to_db_inst $sram]
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0 || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set box [$iterm getBBox]
      dict lappend tied $master [list [$box xCenter] [$box yCenter] $iterm]
    }
  }

  set groups {}
  dict for {master pins} $tied {
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $group] == $sram_tie_fanout || ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $sram_tie_span * $dbu)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    lappend groups $group
  }

  set step [expr {[$inst getOrient] eq "MX" ? $sram_buffer_offset : -$sram_buffer_offset}]
  foreach group $groups {
    set net [[lindex $group 0 2] getNet]
    foreach pin [lrange $group 1 end] {
      set iterm [lindex $pin 2]
      set old_net [$iterm getNet]
      set old_tie [[$old_net getFirstOutput] getInst]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $old_net
    }
    $net setDoNotTouch 1
    set tie [[$net getFirstOutput] getInst]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[lindex $group 0 1] + round($step * $dbu)}]
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] [expr {$y - [[$tie getMaster] getHeight] / 2}]
  }
}
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_design_area
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/5_place_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > $build/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_electrical.rpt
set sram_nets [get_nets -of_objects $sram_outputs]
set sram_load [tcl::mathfunc::max {*}[lmap net $sram_nets {$net capacitance [sta::cmd_scene] max}]]
puts [format "largest SRAM output load %.1f fF, limit %.1f fF" [expr {$sram_load * 1e15}] [expr {$sram_output_load * 1e3}]]
if {$sram_load > $sram_output_load * 1e-12} {
  error "an SRAM output drives more than its data sheet allows"
}
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
