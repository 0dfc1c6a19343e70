source flow/settings.tcl
set layout $::env(LAYOUT)
set check_regions [expr {[info exists ::env(REGIONS)] && $::env(REGIONS) eq "1"}]
set report $::env(REPORT)
if {![file exists $layout]} {
  error "FAIL $layout does not exist"
}

foreach lib $libs(slow) {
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
set block [ord::get_db_block]
set microns [$block getDefUnits]

# a port's flops are the registers that its input reaches, or that drive its
# output, through any logic. with REGIONS=1 each must stand in the region that
# holds its port's flops by the pins
set groups {
  {sample in} from {smp_valid smp_i[*] smp_q[*] smp_tag[*]} sample
  smp_ready to smp_ready sample
  {LLR out} to {llr_valid llr_data[*] llr_last} llr_port
  llr_ready from llr_ready llr_port
  {extrinsic in} from {ext_valid ext_llr[*] ext_last} extrinsic_port
  ext_ready to ext_ready extrinsic_port
}

proc inside {inst region} {
  global block
  set box [$inst getBBox]
  foreach bound [[$block findRegion $region] getBoundaries] {
    if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  global microns
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

proc sequential {inst} {
  global kinds
  set master [[$inst getMaster] getName]
  if {![info exists kinds($master)]} {
    set kinds($master) [expr {[[$inst getMaster] isBlock] || [get_property [get_lib_cells $master] is_sequential]}]
  }
  return $kinds($master)
}

# walk the netlist from the port's net through combinational cells, forward
# from an input and backward from an output
proc port_flops {name side} {
  global block
  set flops {}
  set nets [list [[$block findBTerm $name] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set type [$iterm getIoType]
      if {($side eq "from" && $type ne "INPUT") || ($side eq "to" && $type ne "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        lappend flops [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
          continue
        }
        set other_type [$other getIoType]
        if {($side eq "from" && $other_type eq "OUTPUT") || ($side eq "to" && $other_type eq "INPUT")} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  lsort -unique $flops
}

set file [open $report w]
set failed 0
puts $file [format "%-14s %-20s %6s %9s %9s  %s" group port flops nearest farthest "farthest flop"]
foreach {group side patterns region} $groups {
  set worst 0.0
  set count 0
  set outside {}
  if {$check_regions && [$block findRegion $region] eq "NULL"} {
    puts "FAIL group $group: the layout has no region $region"
    incr failed
    continue
  }
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    lassign [centre [[$block findBTerm $name] getBBox]] pin_x pin_y
    set flops [port_flops $name $side]
    if {![llength $flops]} {
      puts "FAIL $name: no flop found"
      incr failed
      continue
    }
    set nearest Inf
    set farthest 0.0
    set far ""
    foreach flop $flops {
      set inst [$block findInst $flop]
      if {$check_regions && ![inside $inst $region]} {
        lappend outside $flop
      }
      lassign [centre [$inst getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest [expr {min($nearest, $distance)}]
      if {$distance >= $farthest} {
        set farthest $distance
        set far $flop
      }
    }
    puts $file [format "%-14s %-20s %6d %9.1f %9.1f  %s" $group $name [llength $flops] $nearest $farthest $far]
    set worst [expr {max($worst, $farthest)}]
    incr count
  }
  if {!$count} {
    puts "FAIL group $group: no port matches $patterns"
    incr failed
    continue
  }
  set line [format "group %-14s %3d ports, farthest flop %6.1f um from its pin" $group $count $worst]
  if {!$check_regions} {
    puts $line
  } elseif {[llength $outside]} {
    puts "FAIL $line, [llength $outside] flops outside region $region: [lrange [lsort -unique $outside] 0 4]"
    incr failed
  } else {
    puts "pass $line, every flop in region $region"
  }
}
close $file
if {$failed} {
  error "FAIL $failed port groups"
}
