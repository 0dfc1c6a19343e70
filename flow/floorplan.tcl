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
    $group addInst [$block findInst [get_full_name $cell]]
    incr count
  }
  puts "region $name holds $count cells"
}

region sample [list $core_left [expr {$core_top - $sample_region_height}] $west_right $core_top] $sample_units
region back [list $east_left [expr {$east_middle - $back_region_height / 2.0}] $core_right [expr {$east_middle + $back_region_height / 2.0}]] $back_units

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
place_row $sample $pin_layer_side 0 [expr {$die_height - 20.0}] 0 -$pin_pitch_edge
set middle [expr {$die_height / 2.0}]
place_row [pin_names $llr_pins] $pin_layer_side $die_width [expr {$middle + $pin_pitch_edge}] 0 $pin_pitch_edge
place_row [pin_names $ext_pins] $pin_layer_side $die_width [expr {$middle - $pin_pitch_edge}] 0 -$pin_pitch_edge
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_south -location [list $centre 0] -force_to_die_boundary
set west [lreverse [pin_names $south_west_pins]]
place_row $west $pin_layer_south [expr {$centre - $pin_pitch_south}] 0 -$pin_pitch_south 0
place_row [pin_names $south_east_pins] $pin_layer_south [expr {$centre + $pin_pitch_south}] 0 $pin_pitch_south 0

set_routing_layers -signal $signal_layers

write_db $build/2_floorplan.odb
