source flow/settings.tcl
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set mode_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc}]
set report $::env(REPORT)
set constraints_first [expr {[info exists ::env(CONSTRAINTS_FIRST)] && $::env(CONSTRAINTS_FIRST)}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set corner [expr {$check eq "hold" ? "fast" : "slow"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
foreach file [list $layout $mode_sdc] {
  if {![file exists $file]} {
    error "FAIL $file does not exist"
  }
}
if {$spef ni {placement none} && ![file exists $spef]} {
  error "FAIL $spef does not exist"
}

# setup at the slow corner or hold at the fast one, functional mode
# the port budgets take their reference pin from the clock arrivals seen when the
# constraints are read, so the order follows the report being compared: sign-off
# reads the parasitics first, the headroom check reads the constraints first.
# an earlier stage is timed on the placement estimates, and a netlist without wires
foreach lib $libs($corner) {
  read_liberty $lib
}
if {[file extension $layout] eq ".v"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog $layout
  link_design $design
} else {
  read_db $layout
}
set clock_tree_built 1
if {$spef in {placement none}} {
  read_sdc $mode_sdc
  if {$spef eq "placement"} {
    estimate_parasitics -placement
  }
} elseif {$constraints_first} {
  read_sdc $mode_sdc
  read_spef $spef
} else {
  read_spef $spef
  read_sdc $mode_sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set block [ord::get_db_block]
set microns [$block getDefUnits]
set_cmd_units -capacitance fF
set failed 0

# parasitics of every loaded net, as in the worst-path report
if {$spef ni {placement none}} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
      incr unannotated
    }
  }
  if {![regexp {Found \d+ unannotated} $annotation] || $unannotated} {
    puts "FAIL parasitics: $unannotated loaded nets of $layout without parasitics in $spef"
    incr failed
  }
}

proc registers {pattern} {
  lmap cell [all_registers -cells] {
    if {![string match $pattern [get_full_name $cell]]} {
      continue
    }
    set cell
  }
}

# searches
# the fixed pairs are the worst paths of releases 1.2 and 1.3, so that each layout
# also reports the path that the other one found
set searches {
  {extrinsic in} {-from {get_ports {ext_valid ext_last ext_llr[*]}}}
  {extrinsic in, ext_valid to ext_ready} {-from {get_ports ext_valid} -to {registers {u_ext_in.ext_ready$*}}}
  {extrinsic in, ext_valid to out_valid} {-from {get_ports ext_valid} -to {registers {u_ext_in.out_valid$*}}}
  {LLR in} {-from {get_ports llr_ready}}
  {LLR in, llr_ready to llr_data[0]} {-from {get_ports llr_ready} -to {registers {u_demapper.llr_data\[0\]$*}}}
  {LLR in, llr_ready to llr_data[15]} {-from {get_ports llr_ready} -to {registers {u_demapper.llr_data\[15\]$*}}}
  {decision feedback} {-from {registers {u_dfe.y_[ri]*}} -to {registers {u_dfe.y_[ri]*}}}
  {decision feedback, y_i[11] to y_i[12]} {-from {registers {u_dfe.y_i\[11\]$*}} -to {registers {u_dfe.y_i\[12\]$*}}}
  {decision feedback, y_i[9] to y_i[5]} {-from {registers {u_dfe.y_i\[9\]$*}} -to {registers {u_dfe.y_i\[5\]$*}}}
  {SRAM read} {-from {get_cells -filter "ref_name == $sram_master"}}
  {SRAM read, bank 0 bit 29} {-through {get_pins {u_sample_store.u_bank_0.u_macro/A_DOUT[29]}} -to {registers {u_dfe.word_q\[1\]\[29\]$*}}}
  {SRAM read, bank 1 bit 17} {-through {get_pins {u_sample_store.u_bank_1.u_macro/A_DOUT[17]}} -to {registers {u_dfe.word_q\[1\]\[17\]$*}}}
}
if {[info exists ::env(SEARCHES)]} {
  source $::env(SEARCHES)
}

proc location {pin} {
  global block microns
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [[$block findITerm $name] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

# one line a stage: the cell with its delay and place, then the net with its
# delay, fanout, load and the distance from the driving pin to the next pin
proc stages {end start_time} {
  set lines {}
  set previous_arrival $start_time
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous_arrival}]
    lassign [location $pin] x y
    if {$previous ne "" && ([get_property $pin is_port] || [get_property $pin direction] ne "output")} {
      lassign $previous previous_pin previous_x previous_y
      set net [get_nets -of_objects $previous_pin]
      set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      lappend lines [format "     wire %6.3f  %5.0f um to %-44s fanout %d, %.1f fF of which wire %.1f fF" \
        $step $distance [get_full_name $pin] $fanout [get_property $net capacitance] [get_property $net wire_capacitance]]
    } else {
      set master [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      lappend lines [format "     cell %6.3f  %-44s %s at (%.0f, %.0f)" $step [get_full_name $pin] $master $x $y]
    }
    set previous [list $pin $x $y]
    set previous_arrival $arrival
  }
  return $lines
}

# clock arrival over the registers of clk, from which the port budgets take
# their reference
set file [open $report w]
if {$clocks eq "propagated"} {
  set arrivals [lmap pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock == 1"] {
    get_property $pin arrival_${delay}_rise
  }]
  set line [format "clock clk: %d registers, arrival mean %.3f, least %.3f, most %.3f ns, %d clock gates" \
    [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [llength [get_cells -filter "ref_name =~ sg13g2_slgcp*"]]]
  puts $line
  puts $file $line
}
dict for {name queries} $searches {
  set options {}
  set empty 0
  foreach {option query} $queries {
    set objects [uplevel #0 $query]
    if {![llength $objects]} {
      puts "FAIL group $name: $option {$query} matches nothing"
      set empty 1
    }
    lappend options $option $objects
  }
  if {$empty} {
    incr failed
    continue
  }
  set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "FAIL group $name: no constrained $check path"
    incr failed
    continue
  }

  # the whole path with both clock trees
  with_output_to_variable text {
    report_checks -path_delay $delay {*}$options -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }

  # launch clock, at the launching register or at the reference pin of the
  # port's budget
  set points [get_property $worst points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set external 0.0
  if {[get_property $start_pin is_port]} {
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+input external delay} $text -> external time]} {
      puts "FAIL group $name: no input external delay in the report"
      incr failed
      continue
    }
    set launch [expr {$time - $external}]
  } elseif {$clocks eq "propagated"} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock == 1"]
    set launch [get_property $clock_pin arrival_${delay}_rise]
  } else {
    set launch 0.0
  }
  set capture [expr {[$worst target_clk_delay] * 1e9}]
  set crpr [expr {[$worst check_crpr] * 1e9}]
  set margin [expr {[$worst margin] * 1e9}]
  set data [expr {[get_property [lindex $points end] arrival] - $launch - $external}]
  lassign [location $start_pin] start_x start_y
  lassign [location $end_pin] end_x end_y
  set summary [list \
    [format "group %s: %s slack %.3f ns" $name $check [get_property $worst slack]] \
    [format "     from %s at (%.0f, %.0f)" [get_full_name $start_pin] $start_x $start_y] \
    [format "     to %s at (%.0f, %.0f)" [get_full_name $end_pin] $end_x $end_y] \
    [format "     launch clock %.3f, external delay %.3f, data %.3f, capture clock %.3f, common path credit %.3f, %s %.3f ns" \
      $launch $external $data $capture $crpr $check $margin]]
  puts [join $summary "\n"]
  puts $file [join $summary "\n"]
  puts $file [join [stages $worst [expr {$launch + $external}]] "\n"]
  puts $file $text
}
close $file

if {$failed} {
  error "FAIL $failed parts of the path report failed"
}
