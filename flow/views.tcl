source flow/settings.tcl
set corner $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_BUILD)]} {
  set build $::env(VIEW_BUILD)
}
if {[info exists ::env(VIEW_SDC)]} {
  set sdc $::env(VIEW_SDC)
}
set views $build/views
file mkdir $views

# one corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top
read_liberty [lindex $libs($corner) 0]
read_liberty [lindex $libs($corner) 1]
read_db $build/9_final.odb

# the block's own constraints, without the port drivers, which the top sets
set view_sdc $views/view_$corner.sdc
set source_sdc [open $sdc]
set target_sdc [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target_sdc $line
  }
}
close $source_sdc
close $target_sdc
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

write_timing_model -library_name dabih_teq_$corner $views/dabih_teq_$corner.lib

# the abstract and the hand-off netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dabih_teq.lef
  write_verilog $views/dabih_teq.v
  file copy -force $build/9_final.spef $views/dabih_teq.spef
  file copy -force $build/9_final.gds $views/dabih_teq.gds
  file copy -force $sdc $views/dabih_teq.sdc
}

# pin order, by edge and position
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set rows {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    if {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } else {
      set edge east
      set along $y
    }
    lappend rows [list $edge $along [$bterm getName] $x $y]
  }
  set pin_file [open $views/dabih_teq_pins.csv w]
  puts $pin_file "edge,pin,x_um,y_um"
  foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
    lassign $row edge along name x y
    puts $pin_file [format "%s,%s,%.3f,%.3f" $edge $name $x $y]
  }
  close $pin_file
}
