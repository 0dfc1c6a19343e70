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
