source flow/settings.tcl
set input $build/3_pdn.odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
foreach {plain twin} $scan_twins {
  set twin_of($plain) [$db findMaster $twin]
}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[info exists twin_of([[$inst getMaster] getName])]} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  set name [$inst getName]
  set twin $twin_of([[$inst getMaster] getName])
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
global_connect
puts "scan: [llength $plain_flops] flops swapped for their scan twins"

# every scan flop shifts on scan_en
# flops that synthesis took as scan cells (those with a set pin) arrive with tied
# scan pins, so their tie cells go once the pins are taken over
set scan_flops {}
set ties {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] disconnect
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        }
      }
    }
  }
  [$inst findITerm SCE] connect $scan_enable
}
foreach tie [lsort -unique $ties] {
  set out [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[llength [[$out getNet] getITerms]] == 1 && ![llength [[$out getNet] getBTerms]]} {
    set net [$out getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# first placement, for the chain order
global_placement -density $place_density

# spare cells
# islands of spare gates for metal-only fixes, on a grid over the placed logic,
# at the closer pitch around the units that change most. every input is tied low
# through shared tie cells, a flop's reset is tied high, and the islands are
# firm, so the later placement works round them. flops join the scan chains and
# the clock tree like every other flop, so only the gates are dont_touch
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

proc units_box {patterns margin} {
  global block dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  set m [expr {round($margin * $dbu)}]
  list [expr {[tcl::mathfunc::min {*}$xs] - $m}] [expr {[tcl::mathfunc::min {*}$ys] - $m}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $m}] [expr {[tcl::mathfunc::max {*}$ys] + $m}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set dense_boxes [lmap group $spare_dense_units {units_box $group $spare_dense_margin}]
foreach box $dense_boxes {
  puts "spares: closer pitch over ([join [lmap value $box {expr {$value / $dbu}}] {, }])"
}

# logic area in bins of each pitch
proc logic_fill {pitch} {
  global block core dbu
  set step [expr {round($pitch * $dbu)}]
  set fill [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
    dict incr fill $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $fill
}

set sites {}
foreach {pitch dense} [list $spare_pitch 0 $spare_dense_pitch 1] {
  set step [expr {round($pitch * $dbu)}]
  dict for {key area} [logic_fill $pitch] {
    if {$area < $spare_logic_fill * $step * $step} {
      continue
    }
    lassign $key i j
    set x [expr {[$core xMin] + $i * $step + $step / 2}]
    set y [expr {[$core yMin] + $j * $step + $step / 2}]
    set in_dense [expr {[llength [lmap box $dense_boxes {expr {[inside $x $y $box] ? 1 : [continue]}}]] > 0}]
    if {$in_dense == $dense} {
      lappend sites [list $x $y $dense]
    }
  }
}

proc spare_cell {island master name} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${island}_$name"]
  return $inst
}

set rows [$block getRows]
set island 0
set island_boxes {}
set spare_flops {}
set spare_count 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lassign $site x y dense

  # cells of the island, then its ties in groups of the fanout limit
  set masters {}
  dict for {master count} $spare_mix {
    lappend masters {*}[lrepeat $count $master]
  }
  if {$dense} {
    dict for {master count} $spare_dense_mix {
      lappend masters {*}[lrepeat $count $master]
    }
  }
  set cells {}
  set low_pins {}
  set high_pins {}
  foreach master $masters {
    set inst [spare_cell $island $master [llength $cells]]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  if {$dense} {
    set flop [spare_cell $island $spare_flop flop]
    lappend cells $flop
    lappend low_pins [$flop findITerm D]
    lappend high_pins [$flop findITerm RESET_B]
    [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
    [$flop findITerm SCE] connect $scan_enable
  }
  set tie 0
  set touchless [lmap inst $cells {expr {[$inst findITerm CLK] eq "NULL" ? $inst : [continue]}}]
  foreach {pins master} [list $low_pins sg13g2_tielo $high_pins sg13g2_tiehi] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set inst [spare_cell $island $master tie$tie]
      set net [odb::dbNet_create $block "spare_${island}_tied$tie"]
      [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend cells $inst
      lappend touchless $inst $net
      incr tie
    }
  }

  # one row, centred on the site and legal on its grid, in the nearest row that
  # is clear of the SRAMs and of the islands before it
  set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set halo [expr {round($spare_macro_clearance * $dbu)}]
  set near [lmap row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    expr {$distance < 4 * [$box dy] ? [list $distance $row] : [continue]}
  }]
  set placed 0
  foreach row [lmap item [lsort -integer -index 0 $near] {lindex $item 1}] {
    set box [$row getBBox]
    set pitch_x [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $pitch_x) * $pitch_x}]
    set right [expr {$left + $width}]
    set clear [expr {$left >= [$box xMin] && $right <= [$box xMax]}]
    foreach macro $macros {
      if {$right > [$macro xMin] - $halo && $left < [$macro xMax] + $halo && \
          [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        set clear 0
      }
    }
    foreach other $island_boxes {
      lassign $other x0 y0 x1 y1
      if {$right > $x0 && $left < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    lappend island_boxes [list $left [$box yMin] $right [$box yMax]]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    set placed 1
    break
  }
  if {!$placed} {
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
      }
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
      if {[string match "spare_${island}_tied*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "spares: no room for an island at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    continue
  }
  foreach object $touchless {
    $object setDoNotTouch 1
  }
  if {$dense} {
    lappend spare_flops $flop
  }
  incr spare_count [llength $cells]
  incr island
}
global_connect
lappend scan_flops {*}$spare_flops
set spare_area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
puts [format "spares: %d islands, %d of them closer, %d cells with ties, %d flops, %.0f um2" $island [llength $spare_flops] $spare_count \
  [llength $spare_flops] [expr {$spare_area / double($dbu * $dbu)}]]

# clock domain of each flop, traced back through buffers and clock gates to a port
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach inst $scan_flops {
  lappend domain([clock_root [[$inst findITerm CLK] getNet]]) $inst
}
foreach root [array names domain] {
  puts "scan: [llength $domain($root)] flops on $root"
}

# chain order
# each chain covers a vertical strip of the core: it climbs the western half of
# the strip and comes down the eastern half, in bands of alternating direction,
# so that both of its ends lie near the south edge with the test pins
proc serpentine {flops band upward} {
  global dbu
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / ($band * $dbu))}] [list $x $inst]
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap item $sorted {lindex $item 1}]
    set turn [expr {!$turn}]
  }
  if {!$upward} {
    set order [lreverse $order]
  }
  return $order
}

proc strip_order {flops band} {
  set by_x [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  set by_x [lmap item [lsort -real -index 0 $by_x] {lindex $item 1}]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $by_x $half end] $band 0]
}

set dbu [$block getDbUnitsPerMicron]
set clk_flops [lmap item [lsort -real -index 0 [lmap inst $domain(clk) {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  lappend chains [strip_order [lrange $clk_flops $first $last] $scan_row_band]
}
lappend chains [strip_order $domain(cfg_clk) $scan_row_band]

# synchronizers
# a first stage is followed in its chain by the stage that it feeds, so that no
# chain ends on it and its output reaches no other flop
foreach cell [get_cells -filter "name =~ *.stage_1*"] {
  set first [$block findInst [get_full_name $cell]]
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first]
    expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
  }]
}

# stitching
proc output_net {inst} {
  global block
  set out [$inst findITerm Q]
  if {[$out getNet] eq "NULL"} {
    $out connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  $out getNet
}

set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $scan_out connect $previous
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}

write_db $build/4_scan.odb
