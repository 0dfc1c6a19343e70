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
# plain buffer for the smallest, still keeps the margin and the allowance. an
# inserted hold buffer is where hold less its own delay still keeps them. the
# allowance covers the repair's choice among cell sizes, which it makes before the
# nets that it touched are routed again
set allowance 0.02
set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set kind [expr {$corner eq "fast" ? "min" : "max"}]

proc path_slack {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# padding cells on a path: delay cells, and buffers that hold repair inserted
proc padding {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $pin direction] eq "output"} {
      set master [get_property $cell ref_name]
      set name [get_full_name $cell]
      if {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
        lappend cells [list $name $master [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

# the check of one path's padding, timed again by find_timing_paths with the given options
proc excess {cells slack options} {
  global steps margin allowance
  set found {}
  foreach cell $cells {
    lassign $cell name master delay
    set position [lsearch -exact [lrange $steps 0 end-1] $master]
    if {$position >= 0} {
      set smaller [lindex $steps $position+1]
      replace_cell [get_cells $name] $smaller
      set trial [path_slack [find_timing_paths {*}$options -path_delay min]]
      replace_cell [get_cells $name] $master
      if {$trial ne "" && $trial >= $margin + $allowance} {
        lappend found [format "%s %s meets %.3f as %s" $name $master $trial $smaller]
      }
    } elseif {$slack - $delay >= $margin + $allowance} {
      lappend found [format "%s %s meets %.3f without its %.3f" $name $master [expr {$slack - $delay}] $delay]
    }
  }
  return $found
}

set out [open $report w]
set failures 0
set port_worst ""

# port inputs
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] || $name in {clk cfg_clk}} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay $kind]
  if {![llength $paths]} {
    puts $out [format "port %-14s %s %s none" $name $corner $kind]
    continue
  }
  set slack [path_slack $paths]
  if {$port_worst eq "" || $slack < [lindex $port_worst 0]} {
    set port_worst [list $slack $name]
  }
  set cells [padding [lindex $paths 0]]
  set labels {}
  foreach cell $cells {
    lappend labels "[lindex $cell 0]:[lindex $cell 1]"
  }
  puts $out [format "port %-14s %s %s %.3f padding %s" $name $corner $kind $slack [expr {[llength $labels] ? [join $labels ,] : "none"}]]
  if {$kind eq "min"} {
    foreach line [excess $cells $slack [list -from $port]] {
      puts $out "  beyond the margin: $line"
      puts "FAIL port $name: $line"
      incr failures
    }
  }
}

# SRAM data inputs
set srams [get_cells -filter "ref_name == $sram_master"]
set sram_pins [get_pins -of_objects $srams -filter "direction == input"]
set paths [find_timing_paths -to $sram_pins -path_delay $kind -group_path_count [llength $sram_pins] -endpoint_path_count 1]
set worst ""
set padded 0
set beyond 0
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$kind ne "min"} {
    continue
  }
  set cells [padding $path]
  if {[llength $cells]} {
    incr padded
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach line [excess $cells $slack [list -to [get_pins $endpoint]]] {
      puts $out "sram $endpoint beyond the margin: $line"
      incr beyond
    }
  }
}
puts $out [format "sram inputs %d %s worst %.3f padded %d beyond the margin %d" [llength $paths] $kind $worst $padded $beyond]
close $out

puts [format "slack port inputs %s %s worst %.3f at %s" $corner $kind {*}$port_worst]
puts [format "slack sram inputs %s %s worst %.3f, padded %d, padding beyond the margin %d" $corner $kind $worst $padded $beyond]
if {$kind eq "max"} {
  puts "pass port inputs and SRAM inputs timed at $corner, report $report"
} elseif {$failures} {
  puts "FAIL $failures port input padding cells beyond the $margin ns margin, report $report"
  exit 1
} else {
  puts "pass port inputs padded only to the $margin ns margin at $corner, report $report"
}
