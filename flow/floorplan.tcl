# ==========================================================================
# floorplan.tcl
# Outline, macros, rows, taps, pins and scan flops
# ==========================================================================

source flow/lib.tcl

read_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc ports_matching {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

# ================================================================== tile ==
if {$level eq "vte_tile"} {

  # ---------------------------------------------------------- outline --
  # Cells and macros of the synthesized netlist fill the core to the
  # starting utilization, and the outline keeps the planned aspect ratio.
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($cell_area + $macro_area) / $utilization}]

  lassign [master_size $bank_master] bank_width bank_height
  lassign [master_size $small_master] small_width small_height

  set north_banks {}
  foreach expression $north_row_banks {
    lappend north_banks {*}[macros_of $bank_master $expression]
  }
  set south_banks {}
  foreach expression $south_row_banks {
    lappend south_banks {*}[macros_of $bank_master $expression]
  }
  set all_banks [macros_of $bank_master]
  set row_banks [llength $north_banks]
  if {[llength $south_banks] != $row_banks || $row_banks % 2 ||
      [llength [lsort -unique [concat $north_banks $south_banks]]] != [llength $all_banks]} {
    error "bank rows: [llength $north_banks] north, [llength $south_banks] south, [llength $all_banks] banks"
  }
  set pairs [expr {$row_banks / 2}]

  # The width is the banks and their pin channels, with no sliver of rows
  # at either end. The channel is a whole number of sites.
  set width   [expr {sqrt($core_area * $aspect_ratio)}]
  set channel [expr {($width - $row_banks * $bank_width) / $pairs}]
  set channel [expr {max([snap $channel $site_width], 2 * $macro_halo + 4.0)}]
  set width   [expr {$row_banks * $bank_width + $pairs * $channel}]
  set height  [expr {$core_area / $width}]
  set height  [expr {max($height, 2 * $bank_height + $central_band_min)}]
  set height  [expr {ceil($height / $macro_grid - 1e-9) * $macro_grid}]

  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site_name
  source $::env(KIT_TRACKS)

  # ----------------------------------------------------------- macros --
  # Each pair faces its pin channel: the west bank mirrored, the east one
  # upright. The rows are flush with the core's north and south edges, and
  # every macro stands on the pin track grid, so its M4 pins lie on tracks.
  set pair_pitch [expr {2 * $bank_width + $channel}]
  set north_y    [snap [expr {$height - $bank_height}] $pin_track_pitch]
  set mouths {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$pair * $pair_pitch}]
    set east_x [expr {$west_x + $bank_width + $channel}]
    place_fixed [lindex $north_banks [expr {2 * $pair}]]     $west_x $north_y MY
    place_fixed [lindex $north_banks [expr {2 * $pair + 1}]] $east_x $north_y R0
    place_fixed [lindex $south_banks [expr {2 * $pair}]]     $west_x 0 MY
    place_fixed [lindex $south_banks [expr {2 * $pair + 1}]] $east_x 0 R0
    lappend mouths [list [expr {$west_x + $bank_width + $macro_halo}] [expr {$east_x - $macro_halo}]]
  }

  # The pin channels keep room for the SRAMs' wires: the placer stays out
  # of them but for what legalizing puts there.
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x0 [expr {round(($pair * $pair_pitch + $bank_width + $macro_halo) * $dbu)}]
    set x1 [expr {round(($pair * $pair_pitch + $bank_width + $channel - $macro_halo) * $dbu)}]
    foreach {y0 y1} [list 0 $bank_height $north_y $height] {
      set blockage [odb::dbBlockage_create $block $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]]
      $blockage setSoft
    }
  }

  # The small SRAM closes the east end of the central band, pins west.
  set small_y [snap [expr {($height - $small_height) / 2}] $pin_track_pitch]
  foreach inst [macros_of $small_master] {
    place_fixed $inst [expr {$width - $small_width}] $small_y R0
  }

  # ------------------------------------------------------------- pins --
  set excluded [list -exclude left:* -exclude right:* -exclude top:*]
  set start 0.0
  foreach mouth $mouths {
    lappend excluded -exclude bottom:$start-[lindex $mouth 0]
    set start [lindex $mouth 1]
  }
  lappend excluded -exclude bottom:$start-$width
  set pin_options [list -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer {*}$excluded]

  set areas {}

  puts [format "tile outline %.3f x %.3f um, pin channels %.3f um" $width $height $channel]
}

# =================================================================== top ==
if {$level eq "vte_top"} {

  # ---------------------------------------------------------- outline --
  set tiles [macros_of $tile_master]
  if {[llength $tiles] != 6} {
    error "expected six tiles of $tile_master, found [llength $tiles]"
  }
  lassign [master_size $tile_master] tile_width tile_height

  set channel [snap $tile_channel $site_width]
  set width   [expr {$west_strip + 3 * $tile_width + 2 * $channel + $east_strip}]
  set height  [expr {$south_strip + 2 * $tile_height + $spine_channel + $north_strip}]
  set width   [expr {ceil($width / $site_width - 1e-9) * $site_width}]
  set height  [expr {ceil($height / $row_height - 1e-9) * $row_height}]

  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site_name
  source $::env(KIT_TRACKS)

  # ------------------------------------------------------------ tiles --
  # Both rows turn their spine edge to the central channel: the north row
  # upright, the south row mirrored about the x axis.
  set south_y [snap $south_strip $row_height]
  set north_y [snap [expr {$south_strip + $tile_height + $spine_channel}] $row_height]
  set tile_pitch [snap [expr {$tile_width + $channel}] $macro_grid]
  foreach column {0 1 2} {
    set x [expr {ceil($west_strip / $macro_grid - 1e-9) * $macro_grid + $column * $tile_pitch}]
    place_fixed [lindex $tiles $column]               $x $north_y R0
    place_fixed [lindex $tiles [expr {$column + 3}]]  $x $south_y MX
  }
  set spine_low  [expr {$south_y + $tile_height}]
  set spine_high $north_y
  set centre     [expr {$width / 2}]

  # Areas that hold groups of cells
  set areas [dict create \
    spine_centre [list [expr {$centre - $spine_centre_width / 2}] $spine_low \
                       [expr {$centre + $spine_centre_width / 2}] $spine_high] \
    north_strip  [list 0 [expr {$north_y + $tile_height}] $width $height]]

  # ------------------------------------------------------------- pins --
  set spine_mid [expr {($spine_low + $spine_high) / 2}]
  foreach {side patterns span span_width} $pin_groups {
    switch $span {
      spine   { set range [list [expr {$spine_mid - $span_width / 2}] [expr {$spine_mid + $span_width / 2}]] }
      centre  { set range [list [expr {$centre - $span_width / 2}] [expr {$centre + $span_width / 2}]] }
      default { set range [list 0 [expr {$side in {left right} ? $height : $width}]] }
    }
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region $side:[join $range -]
  }
  set pin_options [list -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -exclude bottom:*]

  puts [format "top outline %.3f x %.3f um, channels %.3f um" $width $height $channel]
}

# ================================================================ common ==

# -------------------------------------------------------------- rows --
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "taps placed: [place_row_taps $tap_master $tap_pitch]"

# -------------------------------------------------------------- pins --
# The grid stage draws the straps of the vertical pin layer to the core's
# edge, so pins on the north and south edges keep clear of every strap pair
# (the offset is the first strap's centre) by twice the strap spacing.
foreach {layer strap_width strap_spacing strap_pitch strap_offset} $core_straps {
  if {$layer ne $pin_ver_layer} {
    continue
  }
  set pair_span [expr {2 * $strap_width + $strap_spacing}]
  for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    set low  [expr {max(0, $x - $strap_width / 2 - 2 * $strap_spacing)}]
    set high [expr {$x - $strap_width / 2 + $pair_span + 2 * $strap_spacing}]
    set range [format "%.3f-%.3f" $low $high]
    lappend pin_options -exclude top:$range -exclude bottom:$range
  }
}
if {$pin_min_distance ne "-"} {
  lappend pin_options -min_distance $pin_min_distance
}

# The pin placer sees each scan input stage's pin net on the block pin
# that the stage drives, through buffers and inverters, and places the pin
# above it. The stage is put back between them afterwards.
proc stage_block_pin {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock]} {
        return $load
      }
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend pending [[$cell findITerm Y] getNet]
      }
    }
  }
  error "the scan input stage [$inst getName] drives no block pin"
}
set rewired {}
foreach inst [scan_stages] {
  set data [$inst findITerm D]
  set block_pin [stage_block_pin $inst]
  lappend rewired [list $data [$data getNet] $block_pin [$block_pin getNet]]
  set pin_net [$data getNet]
  $data disconnect
  $block_pin disconnect
  $block_pin connect $pin_net
}
place_pins {*}$pin_options
foreach entry $rewired {
  lassign $entry data pin_net block_pin block_net
  $block_pin disconnect
  $block_pin connect $block_net
  $data connect $pin_net
}
if {[llength $rewired]} {
  puts "scan input stages: [llength $rewired] pins placed above the block pins that they drive"
}

# ------------------------------------------------------------- scan --
source flow/scan_swap.tcl

# ----------------------------------------------------------- regions --
# Each group is held to its area, which other cells may share. The groups
# are made after the scan swap, which rebuilds the flops.
foreach {name expression area} $placement_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [dict get $areas $area] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp -- $expression [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells in the $area"
}

# ------------------------------------------------------------- save --
report_utilization [report_file floorplan_utilization.rpt]
save_stage floorplan
