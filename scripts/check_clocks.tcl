source flow/settings.tcl
set layout $::env(LAYOUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set insertion_limit 2.7
set skew_limit 0.6

# one corner a session, as sign-off times it
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $layout

# the layout's own parasitics at this corner, as sign-off extracts them
set spef [file rootname $layout]_$corner.spef
if {![file exists $spef]} {
  error "no parasitics for the $corner corner beside $layout"
}
read_spef $spef

# constraints after the parasitics, so that the port budgets count from the
# mean clock arrival on the extracted wires
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# read again, because the port loads of the constraints reach only the nets that
# are annotated after them
read_spef $spef

# sinks
# every register clock pin, the SRAMs' A_CLK among them. insertion is the latest
# late arrival of the rising edge, and skew is the spread of the arrivals taken
# midway between early and late, as for the port budgets
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set earliest Inf
  set latest -Inf
  set insertion -Inf
  set count 0
  set srams 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set middle [expr {($late + $early) / 2.0}]
    if {$middle < $earliest} {
      set earliest $middle
      set first [get_full_name $pin]
    }
    if {$middle > $latest} {
      set latest $middle
      set last [get_full_name $pin]
    }
    set insertion [expr {max($insertion, $late)}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      incr srams
    }
    incr count
  }
  if {!$count} {
    puts "FAIL $name: no register clock pin has an arrival"
    incr failed
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict pass
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failed
  }
  puts [format "%s %s %s/%s: %d sinks (%d SRAMs), insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $verdict $name $mode $corner $count $srams $insertion $insertion_limit $skew $skew_limit]
  puts [format "     earliest %s at %.3f ns, latest %s at %.3f ns" $first $earliest $last $latest]
}

# clock slew
# held only where the constraints limit the slew on clock paths
set slew_limit ""
set file [open $mode_sdc]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "set_max_transition" && "-clock_path" in $words} {
    set slew_limit [lindex [lsearch -all -inline -regexp [lrange $words 1 end] {^[0-9.]+$}] 0]
  }
}
close $file
if {$slew_limit eq ""} {
  puts "     clock slew not checked in $mode/$corner, because the constraints set no slew limit on clock paths"
} else {
  set over {}
  set worst 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
    }
  }
  if {[llength $over]} {
    incr failed
    puts [format "FAIL slew %s/%s: %d of %d clock pins over %.3f ns" $mode $corner [llength $over] $count $slew_limit]
    foreach item [lrange $over 0 9] {
      puts "     $item"
    }
  } else {
    puts [format "pass slew %s/%s: %d clock pins, worst %.3f ns at %s (limit %.3f)" $mode $corner $count $worst $worst_pin $slew_limit]
  }
}

if {$failed} {
  error "$failed clock checks failed in $mode at $corner"
}
