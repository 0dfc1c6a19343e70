source flow/settings.tcl
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$build/5_place.odb"}]
set_thread_count $threads
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set faults {}

# libraries and the placed database
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $input

# constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    lappend faults "constraints: $line"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  lappend faults "timing setup: [lindex [split $setup_log "\n"] 0] ([llength [split $setup_log "\n"]] lines)"
}

# macros inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros placed, 8 expected"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach fault [lrange $faults 0 40] {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in the placed design"
}
puts "placed design: constraints, endpoints, macros and supplies clean"
