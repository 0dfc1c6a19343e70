source flow/settings.tcl
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$build/paths/table_${mode}_${corner}.rst"}]
foreach file [list $layout $spef $mode_sdc] {
  if {![file exists $file]} {
    error "FAIL $file does not exist"
  }
}

# one corner a session
# the parasitics go in ahead of the constraints, as in sign-off, because the port
# budgets take their reference pin from the clock arrivals that the SDC sees
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $layout
read_spef $spef
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# loads in fF, set only now because the constraints give theirs in pF
set_cmd_units -capacitance fF
set failed 0

# parasitics of every loaded net
# a layout rebuilt since the extraction shows here as nets without parasitics
set unannotated {}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  if {$loads} {
    lappend unannotated $name
  }
}
if {![regexp {Found \d+ unannotated} $report]} {
  puts "FAIL parasitics: no annotation report"
  incr failed
} elseif {[llength $unannotated]} {
  puts [format "FAIL parasitics: %d loaded nets without parasitics in %s, such as %s" \
    [llength $unannotated] $spef [lrange $unannotated 0 2]]
  incr failed
}

proc registers {pattern} {
  lmap cell [all_registers -cells] {
    if {![string match $pattern [get_full_name $cell]]} {
      continue
    }
    set cell
  }
}

# clocks and resets left out
proc port_group {pattern direction} {
  set skipped {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  lmap port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction || $name in $skipped || [string match *rst_n $name]} {
      continue
    }
    set port
  }
}

# setup groups
# each option of the search comes with the query that gives its objects
set groups {
  {whole design} {}
  lanes {-from {registers g_lane*.u_lane.*} -to {registers g_lane*.u_lane.*}}
  {lane operands} {-from {registers u_dfe.*} -to {registers g_lane*.u_lane.*}}
  {decision feedback} {-from {registers {u_dfe.y_[ri]*}} -to {registers {u_dfe.y_[ri]*}}}
  {carrier loop} {-to {registers {u_dfe.loop_*}}}
  {SRAM read} {-from {get_cells -filter "ref_name == $sram_master"}}
  {clock-gate enables} {-to {get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"}}
  {sample in} {-from {port_group smp_* input}}
  {sample out} {-to {port_group smp_* output}}
  {LLR in} {-from {port_group llr_* input}}
  {LLR out} {-to {port_group llr_* output}}
  {extrinsic in} {-from {port_group ext_* input}}
  {extrinsic out} {-to {port_group ext_* output}}
  {burst in} {-from {port_group bst_* input}}
  {burst out} {-to {port_group bst_* output}}
  {register port in} {-from {port_group cfg_* input}}
  {register port out} {-to {port_group cfg_* output}}
  {crossing to clk} {-from {get_clocks cfg_clk} -to {get_clocks clk}}
  {crossing to cfg_clk} {-from {get_clocks clk} -to {get_clocks cfg_clk}}
}
# the crossings must be timed by the max delay of the register port
set bounded {{crossing to clk} {crossing to cfg_clk}}
if {[info exists ::env(PATH_GROUPS)]} {
  source $::env(PATH_GROUPS)
}

# hold at the fast corner
if {$corner eq "fast"} {
  set check hold
  set delay min
  set groups [dict filter $groups key {whole design}]
} else {
  set check setup
  set delay max
}

# the skew is capture less launch clock, so a positive skew helps setup and
# hurts hold
proc describe {name end} {
  global check delay mode corner rows
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set cells {}
  set logic 0.0
  set wire 0.0

  set capture [expr {[$end target_clk_delay] * 1e9}]
  set ignored [expr {[$end is_path_delay] && $capture == 0.0}]
  set start_arrival [get_property [lindex $points 0] arrival]
  set launch ""
  if {![get_property $start_pin is_port]} {
    set start_cell [get_cells -of_objects $start_pin]
    set clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      set launch [expr {$ignored ? 0.0 : [get_property $clock_pin arrival_${delay}_rise]}]
      set logic [expr {$start_arrival - $launch}]
      lappend cells [list $logic $start_pin]
    }
  }

  set previous $start_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [list $step $pin]
      set logic [expr {$logic + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
  }

  set reference [expr {[$end is_output_delay] ? "output reference" : "capture clock"}]
  if {$ignored} {
    set clocks "clock latency ignored by the max delay"
    set skew ignored
  } elseif {$launch eq ""} {
    set clocks [format "port arrival %.3f ns, %s %.3f ns" $start_arrival $reference $capture]
    set skew port
  } else {
    set skew [format %+.3f [expr {$capture - $launch}]]
    set clocks [format "launch clock %.3f ns, %s %.3f ns, skew %s ns" $launch $reference $capture $skew]
  }

  set slack [get_property $end slack]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set count [llength $cells]
  set split [format "%d %s %.3f, wire %.3f" $count [expr {$count == 1 ? "cell" : "cells"}] $logic $wire]
  puts [format "group %s: %s %s/%s slack %.3f ns" $name $check $mode $corner $slack]
  puts "     from $start_name"
  puts "     to $end_name"
  puts "     $split ns, $clocks"
  foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] {
    lassign $cell step pin
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -of_objects $pin]
    puts [format "     %.3f %s (%s), load %.1f fF of which wire %.1f fF" $step [get_full_name $pin] $master \
      [get_property $net capacitance] [get_property $net wire_capacitance]]
  }

  lappend rows [list $name "$check $mode $corner" [format %.3f $slack] $start_name $end_name $split $skew]
}

# worst path of each group
set rows {}
dict for {name queries} $groups {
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

  set worst ""
  foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "FAIL group $name: no constrained $check path"
    incr failed
    continue
  }
  if {$name in $bounded && ![$worst is_path_delay]} {
    puts "FAIL group $name: the worst path has no max delay"
    incr failed
  }
  describe $name $worst
}

# table rows
file mkdir [file dirname $table]
set file [open $table w]
foreach row $rows {
  lassign $row name checked slack start_name end_name split skew
  puts $file "   * - $name"
  foreach cell [list $checked $slack "``$start_name``" "``$end_name``" $split $skew] {
    puts $file "     - $cell"
  }
}
close $file

if {$failed} {
  error "FAIL $failed worst-path checks failed in $mode at $corner"
}
