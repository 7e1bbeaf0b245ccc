# ==========================================================================
# scan_enable_tree.tcl
# Buffer tree of scan enable by location
# ==========================================================================

# Sourced by the place stage after global placement. The timer sees scan
# enable as a constant in the flow's own mode, so neither repair nor the
# tree builder would build a tree for it, and sign-off times it in capture.

set tree_block [ord::get_db_block]
set tree_port  [$tree_block findBTerm scan_en]
set tree_net   [$tree_port getNet]

# Cut a list of {x y object} into count clusters of nearly equal size,
# each cut across the wider side of its box.
proc split_clusters {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_clusters [lrange $sorted 0 $cut-1] $first_count] \
                 [split_clusters [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------- loads --
# Buffers and inverter pairs already on the net, which the timed placement
# puts there, are taken out, and their loads join the rest. Every load is
# a scan enable pin, so none may see the signal inverted. Cells that the
# level names in scan_enable_direct (the clock multiplexers' selects) are
# driven by the root itself, off the levels.
set loads {}
set old_cells {}
set direct {}
set inverted 0
set pending [list $tree_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net parity]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[info exists scan_enable_direct] && [regexp -- $scan_enable_direct [string map {\\ {}} [$inst getName]]]} {
      if {$parity} {
        error "scan_enable_tree: [$inst getName] sees scan enable inverted"
      }
      lappend direct $term
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend old_cells $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]
    } elseif {[[$inst getMaster] isBlock]} {
      incr inverted $parity
      set box [$term getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
    } else {
      incr inverted $parity
      lassign [$inst getLocation] x y
      lappend loads [list $x $y $term]
    }
  }
}
if {$inverted} {
  error "scan_enable_tree: $inverted loads see scan enable inverted"
}
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {![llength $loads]} {
  error "scan_enable_tree: scan_en drives nothing"
}
set load_count [llength $loads]

# ---------------------------------------------------------------- levels --
set tree_level 0
set last_fanout 0
foreach {cell fanout} $scan_enable_levels {
  set master [[ord::get_db] findMaster $cell]
  set next {}
  set index 0
  foreach cluster [split_clusters $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]] {
    set name "scan_enable_${tree_level}_$index"
    set net  [odb::dbNet_create $tree_block $name]
    set inst [odb::dbInst_create $tree_block $master "${name}_buffer"]
    set x_sum 0
    set y_sum 0
    foreach point $cluster {
      lassign $point x y term
      $term disconnect
      $term connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $cluster]}]
    set y [expr {$y_sum / [llength $cluster]}]
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    lappend next [list $x $y [$inst findITerm A]]
    incr index
  }
  set loads $next
  set last_fanout $fanout
  incr tree_level
}
if {[llength $loads] > $last_fanout} {
  error "scan_enable_tree: [llength $loads] buffers left at the top level, add a level"
}

# ------------------------------------------------------------------ root --
set root [odb::dbInst_create $tree_block [[ord::get_db] findMaster $scan_enable_root] scan_enable_root_buffer]
set root_net [odb::dbNet_create $tree_block scan_enable_root]
[$root findITerm Y] connect $root_net
set x_sum 0
set y_sum 0
foreach point $loads {
  lassign $point x y term
  $term connect $root_net
  incr x_sum $x
  incr y_sum $y
}
set root_x [expr {$x_sum / [llength $loads]}]
set root_y [expr {$y_sum / [llength $loads]}]
place_at $root $root_x $root_y
foreach term $direct {
  $term disconnect
  $term connect $root_net
}

# ------------------------------------------------------------- repeaters --
# Evenly spaced along the way from the port to the root, so that no wire
# of the tree's trunk is longer than scan_enable_repeater_pitch.
set port_box [$tree_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set dbu [$tree_block getDbUnitsPerMicron]
set distance [expr {double(abs($root_x - $port_x) + abs($root_y - $port_y)) / $dbu}]
set segments [expr {max(1, int(ceil($distance / $scan_enable_repeater_pitch)))}]
set repeater_master [[ord::get_db] findMaster $scan_enable_repeater]
set next_input [$root findITerm A]
for {set index 1} {$index < $segments} {incr index} {
  set share [expr {double($segments - $index) / $segments}]
  set name "scan_enable_repeater_$index"
  set inst [odb::dbInst_create $tree_block $repeater_master "${name}_buffer"]
  set net  [odb::dbNet_create $tree_block $name]
  [$inst findITerm Y] connect $net
  $next_input connect $net
  place_at $inst [expr {round($port_x + $share * ($root_x - $port_x))}] \
                 [expr {round($port_y + $share * ($root_y - $port_y))}]
  set next_input [$inst findITerm A]
}
$next_input connect $tree_net
puts "scan_enable_tree: $load_count loads under [expr {$tree_level + 1}] levels, [llength $loads] below the root, [expr {$segments - 1}] repeaters"
