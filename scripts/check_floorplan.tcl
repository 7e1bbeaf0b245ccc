# ==========================================================================
# check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set failures  0

# ---------------------------------------------------------------- targets --
# Pin sides are patterns of port names. The routing layers are the locked
# sign-off limits.
set targets {
  vte_tile {
    utilization      0.66
    placed_growth    0.06
    aspect_ratio     {1.4 1.6}
    halo             2.0
    sram_orients     {R0 MY}
    pin_sides        {bottom *}
  }
  vte_top {
    channel_max      12.0
    north_strip_min  18.0
    halo             1.0
    tile_orients     {north R0 south MX}
    pin_sides        {left {wgt_* tok_*} right {res_*} top {reg_* scan_* test_mode clk rst_n}}
    centre_pins      {clk rst_n}
    centre_distance  30.0
  }
}
set tap_distance 30.0

proc target {name} {
  return [dict get $::targets $::level $name]
}

proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc metal {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc limit {key} {
  set file [open signoff/$::level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> value]} {
    error "signoff/$::level.limits.toml has no $key"
  }
  return $value
}

proc edge_of {box die} {
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

if {[catch {

source flow/$level/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $build_dir/place/$level.def

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set macros {}
set cells  {}
set taps   {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- outline --
if {$level eq "vte_tile"} {
  set planned [target utilization]
  check utilization_plan [expr {abs($utilization - $planned) < 1e-6}] \
    "flow starts at [format %.3f $utilization], plan [format %.3f $planned]"
  set ceiling [expr {$planned + [target placed_growth]}]
  check utilization [expr {$placed_utilization >= $planned && $placed_utilization <= $ceiling}] \
    [format "placed %.1f%%, allowed %.1f%% to %.1f%%" [expr {100 * $placed_utilization}] [expr {100 * $planned}] [expr {100 * $ceiling}]]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  lassign [target aspect_ratio] low high
  check aspect_ratio [expr {$ratio >= $low && $ratio <= $high}] \
    [format "%.3f x %.3f um, %.2f:1" [um [$core dx]] [um [$core dy]] $ratio]
} else {
  puts [format "INFO  %-18s %.1f%%, %.3f x %.3f um" utilization [expr {100 * $placed_utilization}] [um [$die dx]] [um [$die dy]]]
}

# ------------------------------------------------------------------ macros --
set misplaced {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$level eq "vte_tile"} {
    if {$orient ni [target sram_orients]} {
      lappend misplaced "[$inst getName] $orient"
    }
  } else {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    if {$orient ne [dict get [target tile_orients] $row]} {
      lappend misplaced "[$inst getName] $orient in the $row row"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "[$inst getName] not fixed"
  }
}
check macro_orient [expr {![llength $misplaced]}] \
  "[llength $macros] macros [lrange $misplaced 0 4]"

# Channels between tiles and the north strip
if {$level eq "vte_top"} {
  set xs {}
  set ys {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  set widest 0.0
  foreach list [list [lsort -unique -index 0 -integer $xs] [lsort -unique -index 0 -integer $ys]] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set gap [um [expr {[lindex $list $i 0] - [lindex $list [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  check channels [expr {$widest <= [target channel_max] + 1e-6}] \
    [format "widest %.3f um, at most %.1f" $widest [target channel_max]]
  set top_edge [tcl::mathfunc::max {*}[lmap span $ys {lindex $span 1}]]
  set strip [um [expr {[$die yMax] - $top_edge}]]
  check north_strip [expr {$strip >= [target north_strip_min]}] [format "%.3f um" $strip]
}

# ---------------------------------------------------------------- keep-out --
set halo [expr {round([target halo] * [$block getDbUnitsPerMicron])}]
check halo_setting [expr {$macro_halo >= [target halo]}] "flow $macro_halo um, plan [target halo] um"
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
      break
    }
  }
}
check keep_out [expr {![llength $intruders]}] "[llength $intruders] cells in a macro halo [lrange $intruders 0 2]"

# -------------------------------------------------------------------- pins --
set top_layer    [limit top_layer]
set supply_layer [limit top_supply_layer]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$supply_layer ni $layers || [metal [lindex [lsort -command {apply {{a b} {expr {[metal $a] - [metal $b]}}}} $layers] end]] > [metal $supply_layer]} {
      lappend wrong_layer "$name on $layers"
    }
    continue
  }
  incr signal_pins
  set expected ""
  foreach {side patterns} [target pin_sides] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set side [edge_of $box $die]
      if {$side ne $expected} {
        lappend wrong_side "$name $side"
      }
      if {[metal [[$box getTechLayer] getName]] > [metal $top_layer]} {
        lappend wrong_layer "$name [[$box getTechLayer] getName]"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]

      # Tile pins enter between the banks of a south-row pin channel.
      if {$level eq "vte_tile"} {
        foreach macro $macros {
          set keep [$macro getBBox]
          if {[$keep yMin] == [$die yMin] && $x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo} {
            lappend wrong_side "$name under [$macro getName]"
          }
        }
      }
      if {$level eq "vte_top" && $name in [target centre_pins]} {
        set offset [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]
        if {$offset > [target centre_distance]} {
          lappend wrong_side "$name [format %.1f $offset] um from the centre"
        }
      }
    }
  }
}
check pin_sides [expr {![llength $wrong_side]}] "$signal_pins pins [lrange $wrong_side 0 4]"
check pin_layers [expr {![llength $wrong_layer]}] "signals to $top_layer, supply on $supply_layer [lrange $wrong_layer 0 4]"

# ------------------------------------------------------------------ layers --
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
check signal_layers [expr {$high <= [metal $top_layer]}] "flow $signal_layers, limit $top_layer"
regexp {^M(\d+)-M(\d+)$} $clock_layers -> low high
check clock_layers [expr {$high <= [metal $top_layer]}] "flow $clock_layers, limit $top_layer"
check supply_pins [expr {$supply_pin_layers eq $supply_layer}] "flow $supply_pin_layers, limit $supply_layer"

# -------------------------------------------------------------------- taps --
# A tap serves the cells of its own row piece, whose wells it reaches.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] {}]
}
foreach tap $taps {
  set box [$tap getBBox]
  set y [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![dict exists $pieces $y]} {
    continue
  }
  set updated {}
  foreach piece [dict get $pieces $y] {
    lassign $piece low high centres
    if {$x >= $low && $x <= $high} {
      lappend centres $x
    }
    lappend updated [list $low $high $centres]
  }
  dict set pieces $y $updated
}

set reach [expr {round($tap_distance * [$block getDbUnitsPerMicron])}]
set far {}
set unplaced {}
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  if {[dict exists $pieces $y]} {
    foreach piece [dict get $pieces $y] {
      lassign $piece low high centres
      if {$x >= $low && $x <= $high} {
        foreach centre $centres {
          set distance [expr {abs($centre - $x)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    lappend far [$inst getName]
  }
}
check placed [expr {![llength $unplaced]}] "[llength $cells] cells, [llength $unplaced] unplaced [lrange $unplaced 0 2]"
check tap_distance [expr {![llength $far]}] \
  "[llength $taps] taps, [llength $far] cells beyond $tap_distance um [lrange $far 0 2]"

} message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures of the checks above"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
