source flow/settings.tcl
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set estimate $::env(ESTIMATE)
set mode_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
foreach file [list $layout $mode_sdc] {
  if {![file exists $file]} {
    error "FAIL $file does not exist"
  }
}
if {$estimate ni {placement global_routing}} {
  error "FAIL ESTIMATE must be placement or global_routing, not $estimate"
}

# one corner a session, with the flow's wire values for it
set corners [list $corner]
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $layout
source flow/corner_rc.tcl
estimate_parasitics -$estimate

# constraints after the first estimate, so that the port budgets count from the
# mean clock arrival of this tree, and the estimate again for the port loads
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -$estimate
set stage "[file tail $layout] $corner"

# cells of the tree of clk
# the walk follows the clock from its port through buffers, inverters and clock
# gates, and counts the buffers and inverters that it passes
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set visited {}
set buffers 0
set gates 0
array set masters {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      continue
    }
    if {[string match sg13g2_slgcp_* $master]} {
      incr gates
    } else {
      incr buffers
      incr masters($master)
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {!$buffers} {
  error "FAIL $stage: no buffer or inverter on the clock network of clk"
}
puts [format "tree %s: %d buffers and inverters, %d clock gates (%s)" $stage $buffers $gates \
  [join [lmap master [lsort -dictionary [array names masters]] {format "%s %d" $master $masters($master)}] ", "]]

# arrivals at the sinks
# every register clock pin of clk, the SRAMs' A_CLK among them. insertion is the
# late arrival of the rising edge, and skew the spread of the arrivals midway
# between early and late
set late_sum 0.0
set latest -Inf
set earliest_middle Inf
set latest_middle -Inf
set count 0
array set middle {}
foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "FAIL $stage: no arrival at [get_full_name $pin]"
  }
  set middle([get_full_name $pin]) [expr {($late + $early) / 2.0}]
  set late_sum [expr {$late_sum + $late}]
  set latest [expr {max($latest, $late)}]
  set earliest_middle [expr {min($earliest_middle, $middle([get_full_name $pin]))}]
  set latest_middle [expr {max($latest_middle, $middle([get_full_name $pin]))}]
  incr count
}
puts [format "tree %s: %d sinks, insertion mean %.3f ns, max %.3f ns, skew %.3f ns" $stage $count \
  [expr {$late_sum / $count}] $latest [expr {$latest_middle - $earliest_middle}]]

# registers on port paths against the mean arrival
# the mean is the one that the port budgets count from. SRAM clock pins are
# reported apart, because a wider spread is allowed at macros
set mean [mean_clock_arrival clk]

# clocks and resets are left out, and so are test_mode and the scan inputs,
# which reach no register in the functional mode
set skipped {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
set port_pins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match *rst_n $name] || [string match scan_* $name] || $name eq "test_mode"} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -trace_arcs enabled] {
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  }
}
foreach port [all_outputs] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -trace_arcs enabled] {
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  }
}
foreach kind {registers SRAMs} {
  set offset($kind) -Inf
  set ports($kind) 0
}
foreach pin $port_pins {
  set name [get_full_name $pin]
  if {![info exists middle($name)] || [info exists counted($name)]} {
    continue
  }
  set counted($name) 1
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master ? "SRAMs" : "registers"}]
  set gap [expr {abs($middle($name) - $mean)}]
  if {$gap > $offset($kind)} {
    set offset($kind) $gap
    set farthest($kind) $name
  }
  incr ports($kind)
}
if {!$ports(registers)} {
  error "FAIL $stage: no register of clk on a port path"
}
foreach kind {registers SRAMs} {
  if {$ports($kind)} {
    puts [format "tree %s: port %s %d, mean arrival %.3f ns, farthest %.3f ns off at %s" $stage $kind $ports($kind) \
      $mean $offset($kind) $farthest($kind)]
  } else {
    puts "tree $stage: port $kind 0"
  }
}

# slack
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "FAIL no path for $args"
  }
  set points [get_property $worst points]
  format "%.3f ns, %s to %s" [get_property $worst slack] [get_full_name [get_property [lindex $points 0] pin]] \
    [get_full_name [get_property [lindex $points end] pin]]
}
if {$corner eq "fast"} {
  puts "tree $stage: hold [worst_path -path_delay min]"
} elseif {$corner eq "slow"} {
  puts "tree $stage: setup [worst_path -path_delay max]"
  puts "tree $stage: setup extrinsic in [worst_path -path_delay max -from [get_ports {ext_valid ext_llr[*] ext_last}]]"
  puts "tree $stage: setup LLR in [worst_path -path_delay max -from [get_ports llr_ready]]"
}

# power of the clock network
# the libraries' default activity, so a figure to compare trees by, not the
# workload's
if {$corner eq "typ"} {
  with_output_to_variable report {report_power}
  set clock ""
  set total ""
  foreach line [split $report "\n"] {
    regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> clock
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total
  }
  if {![string is double -strict $clock] || ![string is double -strict $total]} {
    error "FAIL $stage: no clock or total line in the power report"
  }
  puts [format "tree %s: power clock network %.3f mW, total %.3f mW" $stage [expr {$clock * 1e3}] [expr {$total * 1e3}]]
}
