# ==========================================================================
# lib.tcl
# Shared procedures of the layout stages
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

source flow/$level/settings.tcl

# ----------------------------------------------------------------- loading --
proc read_libraries {} {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::level
  read_timing_setup
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage/$::level.odb
  read_timing_setup
}

proc read_timing_setup {} {
  read_sdc $::env(SDC)
  source $::env(KIT_RC)
  foreach {layer resistance} $::supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::env(DONT_USE)
}

# ------------------------------------------------------------------ saving --
# The database restarts the next stage. The DEF is for the open tools and
# sign-off, which can't read this database.
proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::level.odb
  write_def $::build_dir/$stage/$::level.def
}

proc report_file {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}

# ------------------------------------------------------------------ macros --
# Names are matched as the RTL writes them, without the escapes of the
# netlist (g_bank[3].u_macro for g_bank\[3\].u_macro).
proc macros_of {master_pattern {name_regexp .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] &&
        [regexp -- $name_regexp $name]} {
      lappend found [list $name $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# -------------------------------------------------------------------- taps --
# Every row piece gets a tap at each end and then one every pitch. The kit's
# tap command drops rows under 14 um beside macros, which leaves the narrow
# channels without taps.
proc place_row_taps {master_name pitch} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tap_width [$master getWidth]
  set dbu    [$block getDbUnitsPerMicron]
  set step   [expr {round($pitch * $dbu)}]
  set count  0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set box    [$row getBBox]
    set first  [$box xMin]
    set last   [expr {[$box xMax] - $tap_width}]
    if {$last < $first} {
      continue
    }
    set places [list $first]
    for {set x [expr {$first + $step}]} {$x < $last - $tap_width} {incr x $step} {
      lappend places [expr {$first + (($x - $first) / $site_width) * $site_width}]
    }
    lappend places [expr {$first + (($last - $first) / $site_width) * $site_width}]
    foreach x [lsort -integer -unique $places] {
      set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus LOCKED
    }
  }
  return $count
}

# ----------------------------------------------------------------- reports --
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set out [open $file w]
  puts $out [format "%-18s %12.1f" cells_um2 $cells]
  puts $out [format "%-18s %12.1f" macros_um2 $macros]
  puts $out [format "%-18s %12.1f" core_um2 $core_area]
  puts $out [format "%-18s %12.1f" utilization_pct [expr {100.0 * ($cells + $macros) / $core_area}]]
  close $out
}
