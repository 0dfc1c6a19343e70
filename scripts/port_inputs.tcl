source flow/settings.tcl
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set report $::env(REPORT)
set margin $signoff_hold_margin

# one corner a session, with the layout's parasitics at that corner
foreach lib $libs($corner) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set spef [file rootname $layout]_$corner.spef
if {![file exists $spef]} {
  error "FAIL no parasitics for the $corner corner beside $layout"
}
read_spef $spef
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# hold padding
# a delay cell is padding beyond the margin where the next smaller delay cell, or a
# plain buffer for the smallest, still keeps the margin and the allowance on every
# path through it. an inserted hold buffer is where hold less its own delay still
# keeps them. the allowance is twice the largest change of an input's hold, 0.006 ns,
# that the routes after the last repair made
set allowance 0.01
set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set kind [expr {$corner eq "fast" ? "min" : "max"}]

proc worst_path {options} {
  set paths [find_timing_paths {*}$options -path_delay $::kind]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

proc padding_cell {cell} {
  expr {[string match sg13g2_dlygate* [get_property $cell ref_name]] || [string match hold* [get_full_name $cell]]}
}

# the trial of one padding cell: hold through it with the next smaller cell, or
# less its own delay for a hold buffer
proc trial {cell} {
  global steps
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path [worst_path [list -through $output]]
  if {$path eq ""} {
    return ""
  }
  set slack [get_property $path slack]
  set position [lsearch -exact [lrange $steps 0 end-1] $master]
  if {$position >= 0} {
    set smaller [lindex $steps $position+1]
    replace_cell $cell $smaller
    set trial [get_property [worst_path [list -through $output]] slack]
    replace_cell [get_cells $name] $master
    return [list $slack $trial "as $smaller"]
  }
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
      set delay [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $slack [expr {$slack - $delay}] [format "without its %.3f" $delay]]
}

set out [open $report w]
set failures 0
set port_worst ""
set tried [dict create]

# port inputs, with every padding cell in their fan-out to the first registers
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] || $name in {clk cfg_clk}} {
    continue
  }
  set path [worst_path [list -from $port]]
  if {$path eq ""} {
    puts $out [format "port %-14s %s %s none" $name $corner $kind]
    continue
  }
  set slack [get_property $path slack]
  if {$port_worst eq "" || $slack < [lindex $port_worst 0]} {
    set port_worst [list $slack $name]
  }
  set cells {}
  foreach cell [get_fanout -from $port -only_cells] {
    if {[get_full_name $cell] ne "" && [padding_cell $cell]} {
      lappend cells $cell
    }
  }
  set labels {}
  foreach cell $cells {
    lappend labels "[get_full_name $cell]:[get_property $cell ref_name]"
  }
  puts $out [format "port %-14s %s %s %.3f padding %s" $name $corner $kind $slack [expr {[llength $labels] ? [join $labels ,] : "none"}]]
  if {$kind ne "min"} {
    continue
  }
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {![dict exists $tried $cell_name]} {
      dict set tried $cell_name [trial $cell]
    }
    set result [dict get $tried $cell_name]
    if {$result eq ""} {
      puts "FAIL port $name: no path through $cell_name"
      incr failures
      continue
    }
    lassign $result through trial_slack label
    set line [format "%s %s holds %.3f, %.3f %s" $cell_name [get_property $cell ref_name] $through $trial_slack $label]
    puts $out "  trial $line"
    if {$trial_slack >= $margin + $allowance} {
      puts $out "  beyond the margin: $line"
      puts "FAIL port $name: $line"
      incr failures
    }
  }
}

# SRAM inputs, with the padding cells on each input's worst path
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
set paths [find_timing_paths -to $sram_pins -path_delay $kind -group_path_count [llength $sram_pins] -endpoint_path_count 1]
set worst ""
set padded [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$kind ne "min"} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $pin direction] eq "output" && [padding_cell $cell]} {
      dict set padded [get_full_name $cell] $cell
    }
  }
}
set beyond 0
foreach {cell_name cell} $padded {
  set result [trial $cell]
  if {$result ne "" && [lindex $result 1] >= $margin + $allowance} {
    puts $out [format "sram padding %s %s holds %.3f, %.3f %s" $cell_name [get_property $cell ref_name] {*}$result]
    incr beyond
  }
}
puts $out [format "sram inputs %d %s worst %.3f, padding cells %d, beyond the margin %d" [llength $paths] $kind $worst [dict size $padded] $beyond]
close $out

puts [format "slack port inputs %s %s worst %.3f at %s" $corner $kind {*}$port_worst]
puts [format "slack sram inputs %s %s worst %.3f, padding cells %d, %d of them beyond the margin, counted and not held" \
  $corner $kind $worst [dict size $padded] $beyond]
if {$kind eq "max"} {
  puts "pass port inputs and SRAM inputs timed at $corner, report $report"
} elseif {$failures} {
  puts "FAIL $failures port input padding cells beyond the $margin ns margin, report $report"
  exit 1
} else {
  puts "pass port inputs padded only to the $margin ns margin at $corner, report $report"
}
