source flow/settings.tcl
set base build/$design
set clock_tree_built 1

# routed base, rewired in metal only: spare cells take the new logic, the base
# cells keep their masters and places, and no cell is added or removed
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/9_final.odb
read_sdc $sdc
foreach file $flow_sdc {
  read_sdc $file
}
source flow/corner_rc.tcl
set_dont_use $dont_use
source tools/router.tcl
source flow/incremental.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [snapshot]

# base nets by register, named as in synthesis before the flop's suffix
set registers [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[set cut [string first "\$" $name]] > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "no single register $name"
  }
  lindex [dict get $registers $name] 0
}

proc q_net {name} {
  [[register $name] findITerm Q] getNet
}

proc centre {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    lassign [$object getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# spares
# the nearest unused spare of a master, released from dont_touch; its tied inputs
# leave their tie nets as they are connected
set used {}
proc take_spare {master at} {
  global spares used
  lassign $at x y
  set best ""
  set best_distance 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master || [$inst getName] in $used} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $master left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  return $best
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# gate MASTER NAME AT PIN NET ...: a spare as a new gate, with its output on a new net
set gates 0
proc gate {master name at args} {
  global block gates
  set inst [take_spare $master $at]
  foreach {pin net} $args {
    attach [$inst findITerm $pin] $net
  }
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $block "fix_$name"]
  attach $out $net
  incr gates
  puts "fix: $name on [$inst getName] ([[$inst getMaster] getName])"
  return $net
}

# lock check
# the pass window scores the symbols whose fill lies in [1536, 2048) outside
# training and acquisition. the issue bank loads on its gated clock only where the
# symbol closes, so the window joins the score bit's D through the bank's own
# hold select, the second input of the gate that keeps the register's Q
set score [register {u_dfe.info_issue[0]}]
set score_d [$score findITerm D]
set score_old [$score_d getNet]
set score_q [[$score findITerm Q] getNet]
set hold_select ""
foreach iterm [[[$score_old getFirstOutput] getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set keep [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$keep getMaster] getName] ne "sg13g2_nand2_1"} {
    continue
  }
  set inputs [lmap pin {A B} {[$keep findITerm $pin] getNet}]
  if {$score_q in $inputs} {
    set hold_select [lindex [lsearch -all -inline -not -exact $inputs $score_q] 0]
  }
}
if {$hold_select eq ""} {
  error "no hold select found in front of [$score getName]"
}
puts "fix: hold select of the score bit is [$hold_select getName]"

set at [centre [list $score]]
set data [gate sg13g2_nor2_1 pass_data $at A [q_net u_dfe.run_train] B [q_net u_dfe.acquire]]
set high [gate sg13g2_nor2_1 window_high $at A [q_net {u_dfe.fill[13]}] B [q_net {u_dfe.fill[12]}]]
set closing [gate sg13g2_nor2_1 window_closing $at A [q_net {u_dfe.fill[11]}] B $hold_select]
set low [gate sg13g2_and2_1 window_low $at A [q_net {u_dfe.fill[10]}] B [q_net {u_dfe.fill[9]}]]
set upper [gate sg13g2_and2_1 window_upper $at A $data B $high]
set lower [gate sg13g2_and2_1 window_lower $at A $closing B $low]
set window [gate sg13g2_and2_1 window $at A $upper B $lower]
set score_new [gate sg13g2_or2_1 score $at A $score_old B $window]
attach $score_d $score_new

# distances against the limit of 114,688, for the pass and for the run that the
# acquisition kept: the bits from 17 up clear, and not all of 16, 15 and 14 set
proc below_limit {register name at} {
  set bit [lmap index {14 15 16 17 18 19 20 21 22 23} {q_net "$register\[$index\]"}]
  set top [gate sg13g2_and2_1 ${name}_top $at A [lindex $bit 2] B [lindex $bit 1]]
  set three [gate sg13g2_and2_1 ${name}_three $at A $top B [lindex $bit 0]]
  set clear_23 [gate sg13g2_nor2_1 ${name}_clear_23 $at A [lindex $bit 9] B [lindex $bit 8]]
  set clear_21 [gate sg13g2_nor2_1 ${name}_clear_21 $at A [lindex $bit 7] B [lindex $bit 6]]
  set clear_19 [gate sg13g2_nor2_1 ${name}_clear_19 $at A [lindex $bit 5] B [lindex $bit 4]]
  set clear_17 [gate sg13g2_nor2_1 ${name}_clear_17 $at A [lindex $bit 3] B $three]
  list [gate sg13g2_and2_1 ${name}_below_high $at A $clear_23 B $clear_21] \
    [gate sg13g2_and2_1 ${name}_below_low $at A $clear_19 B $clear_17]
}

set at [centre [lmap bit {14 15 16 17 18 19 20 21 22 23} {register "u_dfe.distance\[$bit\]"}]]
lassign [below_limit u_dfe.distance distance $at] below_high below_low
set false_lock [gate sg13g2_nand2_1 false_lock $at A $below_high B $below_low]
set at [centre [lmap bit {14 15 16 17 18 19 20 21 22 23} {register "u_dfe.best_distance\[$bit\]"}]]
lassign [below_limit u_dfe.best_distance best $at] below_high below_low
set best_locked [gate sg13g2_and2_1 best_locked $at A $below_high B $below_low]
set lock_lost [gate sg13g2_and2_1 lock_lost $at A $false_lock B $best_locked]

# hand-on
# while a pass drains out of lock with the acquisition on, and the run that the
# acquisition kept was in lock, loop_freq loads the acquisition's best frequency. the select reaches the 24 bits through three buffers
set freq {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend freq [register "u_dfe.loop_freq\[$bit\]"]
}
if {[llength $freq] != 24} {
  error "loop_freq has [llength $freq] bits"
}
set at [centre $freq]
set state_low [gate sg13g2_nor2_1 drain_low $at A [q_net {u_dfe.run_state[1]}] B [q_net {u_dfe.run_state[0]}]]
set pass [gate sg13g2_nor2_1 drain_pass $at A [q_net u_dfe.run_train] B [q_net u_dfe.acquire]]
set acquired [gate sg13g2_and2_1 drain_acquired $at A [q_net {u_dfe.run_state[2]}] B [q_net u_dfe.gear_floor]]
set drain [gate sg13g2_and2_1 drain $at A $state_low B $pass]
set ready [gate sg13g2_and2_1 hand_on_ready $at A $acquired B $drain]
set hand_on [gate sg13g2_and2_1 hand_on $at A $ready B $lock_lost]

set by_x [lsort -integer -index 0 [lmap inst $freq {list [lindex [$inst getLocation] 0] [lsearch -exact $freq $inst]}]]
for {set group 0} {$group < 3} {incr group} {
  set bits [lmap item [lrange $by_x [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $item 1}]
  set members [lmap bit $bits {lindex $freq $bit}]
  set select [gate sg13g2_buf_2 hand_on_$group [centre $members] A $hand_on]
  foreach bit $bits {
    set inst [lindex $freq $bit]
    set d [$inst findITerm D]
    set loaded [gate sg13g2_mux2_1 freq_$bit [centre [list $inst]] A0 [$d getNet] A1 [q_net "u_dfe.best_freq\[$bit\]"] S $select]
    attach $d $loaded
  }
}
# tag filter of the sample port
# samples of other tags than the open burst's are kept out of the skid entries,
# and smp_ready rises for one cycle where one waits at the port. the taken
# sample's valid feeds the port_valid flop and the ready logic, so each of its
# loads moves to the filtered valid
proc port_input {port} {
  global block
  set outputs {}
  foreach iterm [[$block findNet $port] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs [$other getNet]
      }
    }
  }
  if {[llength $outputs] != 1} {
    error "port $port drives [llength $outputs] cells"
  }
  lindex $outputs 0
}

# the copy of a register's Q, through the buffers and inverter pairs that carry it,
# with a load nearest to a point, because the burst's tag sits in the pass control
# and already reaches the front end's own tag filter
proc nearest_copy {name at} {
  lassign $at x y
  set best ""
  set best_distance 0
  set nets [list [q_net $name] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$polarity == 1 && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(inv|buf)_} $master]} {
        set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
        lappend nets [$output getNet] [expr {[string match *inv* $master] ? -$polarity : $polarity}]
      }
    }
  }
  return $best
}

set port_valid [register u_sample_in.port_valid]
set ready [register u_sample_in.smp_ready]
set taken [[$port_valid findITerm D] getNet]
if {[[[[$taken getFirstOutput] getInst] getMaster] getName] ne "sg13g2_and2_1"} {
  error "port_valid's D is not the gate of smp_valid and smp_ready"
}
set taken_loads [lmap iterm [$taken getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set ready_d [$ready findITerm D]
set ready_old [$ready_d getNet]
set at [centre [list $port_valid $ready]]
set differ {}
foreach bit {0 1} {
  set burst_tag [nearest_copy "u_pass_ctrl.burst_tag\[$bit\]" $at]
  puts "fix: burst_tag\[$bit\] taken from [$burst_tag getName]"
  lappend differ [gate sg13g2_xor2_1 tag_differ_$bit $at A [port_input "smp_tag\[$bit\]"] B $burst_tag]
}
set match [gate sg13g2_nor2_1 tag_match $at A [lindex $differ 0] B [lindex $differ 1]]
set filtered [gate sg13g2_and2_1 port_valid_next $at A $taken B $match]
foreach iterm $taken_loads {
  attach $iterm $filtered
}
set waiting [gate sg13g2_nor2_1 other_waiting $at A [q_net u_sample_in.smp_ready] B $match]
set held [gate sg13g2_and2_1 other_held $at A [port_input smp_valid] B $waiting]
attach $ready_d [gate sg13g2_or2_1 ready_next $at A $ready_old B $held]

puts "fix: $gates spare gates wired, [dict size $touched] nets touched"

# routing of the touched nets, with every other wire kept. the new nets stay
# off Metal1 and Metal2, where the loop's phase logic is wired, because their
# capacitance beside it lengthened the phase update
set_routing_layers -signal $fix_signal_layers
global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/fix_route_drc.rpt {*}$route_tool_options
source tools/route_finish.tcl
check_antennas -report_file $build/fix_antennas.rpt
global_connect

# final views
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_power.v

# timing at sign-off's corner parasitics
read_corner_parasitics $build/9_final [list $sdc {*}$flow_sdc]
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 -fields {slew cap fanout} -digits 3 > $build/9_final_setup.rpt
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 30 -digits 3 > $build/9_final_hold.rpt
set freq_pins [get_pins -hierarchical u_dfe.loop_freq*/D]
report_checks -corner slow -path_delay max -to $freq_pins -digits 3 -fields {slew cap fanout} > $build/fix_freq_setup.rpt
report_checks -corner fast -path_delay min -to $freq_pins -digits 3 > $build/fix_freq_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_final_electrical.rpt
report_design_area
foreach corner $corners {
  puts [format "slack %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 3
report_tns -min -digits 3

# changes against the base
set final [snapshot]
set changed 0
dict for {name cell} $start {
  if {![dict exists $final $name] || [dict get $final $name] ne $cell} {
    incr changed
  }
}
set added [llength [lmap name [dict keys $final] {expr {[dict exists $start $name] ? [continue] : $name}}]]
puts "cells of the base: [dict size $start], changed or removed $changed, added $added, spares used [llength $used]"
if {$changed || $added} {
  error "the metal-only revision changed cells of the base"
}
