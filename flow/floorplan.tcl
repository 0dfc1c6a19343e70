source flow/settings.tcl
set input $build/1_synth.v
source flow/setup.tcl

# outline
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram stacks
# each stack holds two pairs from the north edge down. the SRAMs of a pair face
# each other across the channel, pins south (R0) above and north (MX) below, and
# the pairs stand back to back. halos keep cells off the backs and ends, and off
# the first row along the pins, where a flipped cell's n-well would stand closer
# to the SRAM's own than the well rule NW.b1 allows
# a soft blockage keeps global placement out of each channel, whose tracks the
# SRAM pins need, and leaves it open to the buffers and ties of the pins
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]

proc place_stack {pattern left} {
  global sram_master sram_width sram_height sram_channel sram_back_gap sram_halo sram_pin_gap core_top dbu
  set top $core_top
  set index 0
  foreach name [lsort [lmap cell [get_cells $pattern -filter "ref_name == $sram_master"] {get_full_name $cell}]] {
    if {$index % 2 == 0} {
      set orient R0
      set bottom [expr {$top - $sram_height}]
      set halo [list [expr {$left - $sram_halo}] [expr {$bottom - $sram_pin_gap}] [expr {$left + $sram_width + $sram_halo}] [expr {$top + $sram_halo}]]
      set top [expr {$bottom - $sram_channel}]
      set channel [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $left $top [expr {$left + $sram_width}] $bottom] {expr {round($value * $dbu)}}]]
      $channel setSoft
    } else {
      set orient MX
      set bottom [expr {$top - $sram_height}]
      set halo [list [expr {$left - $sram_halo}] [expr {$bottom - $sram_halo}] [expr {$left + $sram_width + $sram_halo}] [expr {$top + $sram_pin_gap}]]
      set top [expr {$bottom - $sram_back_gap}]
    }
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orient -exact
    create_blockage -region [clip_to_core $halo]
    incr index
  }
}

proc clip_to_core {box} {
  global core dbu
  lassign $box x1 y1 x2 y2
  list [expr {max($x1, [$core xMin] / double($dbu))}] [expr {max($y1, [$core yMin] / double($dbu))}] \
    [expr {min($x2, [$core xMax] / double($dbu))}] [expr {min($y2, [$core yMax] / double($dbu))}]
}

place_stack u_sample_store.* [expr {$core_left + $west_band}]
place_stack u_ext_store.* [expr {$core_left + $west_band + $sram_width + $centre_column}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows

# regions
# the port units sit by their pins: sample-in in the north-west corner, where the
# next stepping brings its pins to the north edge, and the extrinsic and LLR units
# in the east band. the rest of the logic is placed freely, since a front-end region
# in the west band crowded the routes that pass the sample stack
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set west_right [expr {$core_left + $west_band - $sram_halo}]
set east_left [expr {$core_left + $west_band + 2 * $sram_width + $centre_column + $sram_halo}]
set east_middle [expr {($core_bottom + $core_top) / 2.0}]

proc region {name box patterns} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [get_cells $patterns] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    incr count
  }
  puts "region $name holds $count cells"
}

if {$sample_pin_edge eq "west"} {
  region sample [list $core_left [expr {$core_top - $sample_region_height}] $west_right $core_top] $sample_units
}
# the back region ends where the port strips begin, since the legalizer gives a
# place that two regions share to one of them only
set back_right $core_right
if {[llength $ext_port_units] || [llength $llr_port_units]} {
  set back_right [expr {$core_right - $east_port_depth}]
}
region back [list $east_left [expr {$east_middle - $back_region_height / 2.0}] $back_right [expr {$east_middle + $back_region_height / 2.0}]] $back_units

# pins
# buses are laid out in bit order. sample-in pins run down from the north end of the
# west edge, LLR and extrinsic pins lie on either side of the middle of the east edge,
# and the south edge holds the rest, with clk in its middle
proc pin_names {groups} {
  set names {}
  foreach group $groups {
    set bits [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

proc place_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set sample [pin_names $sample_pins]
if {$sample_pin_edge eq "north"} {
  # the next stepping's pins run east along the north edge, centred over the
  # west band as the base's ECO places them, at the south edge's pitch and layer
  set first [expr {$core_left + ($west_band - $sram_halo) / 2.0 - ([llength $sample] - 1) * $pin_pitch_south / 2.0}]
  place_row $sample $pin_layer_south $first $die_height $pin_pitch_south 0
  set last [expr {$first + ([llength $sample] - 1) * $pin_pitch_south}]
  region sample [list [expr {$first - $sample_region_margin}] [expr {$core_top - $sample_region_height}] \
    [expr {$last + $sample_region_margin}] $core_top] $sample_units
} else {
  place_row $sample $pin_layer_side 0 [expr {$die_height - 20.0}] 0 -$pin_pitch_edge
}
set middle [expr {$die_height / 2.0}]
place_row [pin_names $llr_pins] $pin_layer_side $die_width [expr {$middle + $pin_pitch_edge}] 0 $pin_pitch_edge
place_row [pin_names $ext_pins] $pin_layer_side $die_width [expr {$middle - $pin_pitch_edge}] 0 -$pin_pitch_edge
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_south -location [list $centre 0] -force_to_die_boundary
set west [lreverse [pin_names $south_west_pins]]
place_row $west $pin_layer_south [expr {$centre - $pin_pitch_south}] 0 -$pin_pitch_south 0
place_row [pin_names $south_east_pins] $pin_layer_south [expr {$centre + $pin_pitch_south}] 0 $pin_pitch_south 0

# port regions
# the extrinsic port flops and the LLR output stage stand beside their pins, each
# in a strip along the east edge that ends at the middle, between the two pin
# rows. their cells leave the back region, which would otherwise draw them north
# towards the deinterleaver
set port_left [expr {$core_right - $east_port_depth}]
if {[llength $ext_port_units]} {
  set port_bottom [expr {$middle - [llength [pin_names $ext_pins]] * $pin_pitch_edge - $east_port_margin}]
  region extrinsic_port [list $port_left $port_bottom $core_right $middle] $ext_port_units
}
if {[llength $llr_port_units]} {
  set port_top [expr {$middle + [llength [pin_names $llr_pins]] * $pin_pitch_edge + $east_port_margin}]
  region llr_port [list $port_left $middle $core_right $port_top] $llr_port_units
}

# port logic
# the gates from an input pin to its flops join the flops' region. the select of
# the LLR output stage also takes the demapper's own valid, which would draw these
# gates halfway to the demapper and lengthen the llr_ready path threefold
proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_sequential]}
}

proc join_input_logic {name pins} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set nets {}
  foreach port [get_ports $pins -filter "direction == input"] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  set seen {}
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [sequential $inst]} {
        continue
      }
      if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
        incr count
      }
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  puts "region $name takes $count gates of its input ports"
}

if {$port_logic_in_regions} {
  join_input_logic sample $sample_pins
  join_input_logic extrinsic_port $ext_pins
  join_input_logic llr_port $llr_pins
}

set_routing_layers -signal $signal_layers

write_db $build/2_floorplan.odb
