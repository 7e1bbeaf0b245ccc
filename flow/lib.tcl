# ==========================================================================
# lib.tcl
# Shared procedures of the layout stages
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

source flow/$level/settings.tcl

# Options that only the layout tool takes
proc tool_cts_options {} {
  return {}
}
proc tool_repair_design_options {} {
  return {}
}
proc tool_cheap_area_repair {} {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# ----------------------------------------------------------------- loading --
# With fast views given, the session times both corners, setup and hold
# alike, so that hold is repaired where it is tightest.
proc read_libraries {} {
  if {[info exists ::env(FAST_LIBERTY)] && $::env(FAST_LIBERTY) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIBERTY) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBERTY) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIBERTY) {
      read_liberty $lib
    }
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
  set_dont_use [get_lib_cells $::repair_only_cells]
}

# SLVT cells are left to timing repair alone, where the level allows them.
# The flow's own bar is set again after, since it covers some SLVT cells.
proc free_repair_cells {} {
  if {$::repair_uses_slvt} {
    unset_dont_use [get_lib_cells $::repair_only_cells]
    set_dont_use $::env(DONT_USE)
  }
}

proc bar_repair_cells {} {
  set_dont_use [get_lib_cells $::repair_only_cells]
}

# -------------------------------------------------------------- scan tree --
# The buffers and nets of a level's own scan enable tree are set dont_touch,
# or freed again for a repair of slew on new wires.
proc keep_scan_enable_tree {keep} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {![info exists ::scan_enable_levels] || $port eq "NULL" || [$port getNet] eq "NULL"} {
    return
  }
  set cells {}
  set nets {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        set output [[$inst findITerm Y] getNet]
        lappend nets [$output getName]
        lappend pending $output
      }
    }
  }
  if {$keep} {
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets $nets]
  }
}

# The buffer between each signal port and its logic is set dont_touch, so
# that no repair removes it. Returns the count.
proc keep_port_buffers {} {
  set kept {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend kept [$inst getName]
      }
    }
  }
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  return [llength $kept]
}

# The ECO sizes the kept port buffers like any other cell, and removes no
# buffer in its setup repair instead.
proc free_port_buffers {} {
  set freed {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
        lappend freed [$inst getName]
      }
    }
  }
  if {[llength $freed]} {
    unset_dont_touch [get_cells $freed]
  }
  return [llength $freed]
}

# Slew and load repair on routed or globally routed wires. The timer gives
# a net under case analysis no slew, so the case on scan_en and test_mode
# is lifted for this repair alone, and the scan enable tree is freed for it.
proc repair_electrical {slew_margin} {
  set tree [info exists ::scan_enable_levels]
  set held [get_ports -quiet {scan_en test_mode}]
  if {$tree} {
    keep_scan_enable_tree 0
  }
  if {[llength $held]} {
    unset_case_analysis $held
  }
  repair_design -slew_margin $slew_margin {*}[tool_repair_design_options]
  if {[llength $held]} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
  }
  if {$tree} {
    keep_scan_enable_tree 1
  }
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

# ------------------------------------------------------------- scan stages --
# The plain registers that the level's settings name as scan input stages
# (scan_stage_registers), matched without the netlist's escapes. A level
# that names them must have them, so that a renamed register cannot slip
# onto a chain.
proc scan_stages {} {
  if {![info exists ::scan_stage_registers]} {
    return {}
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $::scan_stage_registers [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches the scan input stages $::scan_stage_registers"
  }
  return $found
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

# ----------------------------------------------------------------- summary --
# One line a figure, name and value, for the run tables. Times are in ps
# and areas in um2. Extra figures of a stage come in as a dict.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set slvt  0
  set hold_area 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]]} {
      set hold_area [expr {$hold_area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create \
    cells                $cells \
    cell_area_um2        [format %.1f $area] \
    utilization_pct      [format %.1f [expr {100.0 * ($area + $macros) / $core_area}]] \
    slvt_pct             [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    hold_buffer_area_um2 [format %.1f $hold_area] \
    hold_buffer_pct      [format %.2f [expr {100.0 * $hold_area / max($area, 1e-9)}]]]
}

proc write_summary {stage {extra {}}} {
  set figures [dict create stage $stage]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $min_max]
      set total [sta::total_negative_slack_scene_cmd $scene $min_max]
      dict set figures ${check}_wns_${corner}_ps [format %.1f [expr {min(0.0, $worst) * 1e12}]]
      dict set figures ${check}_tns_${corner}_ps [format %.1f [expr {$total * 1e12}]]
    }
  }
  set figures [dict merge $figures [cell_figures] $extra]
  set out [open [report_file $stage.summary] w]
  dict for {name value} $figures {
    puts $out [format "%-22s %s" $name $value]
  }
  close $out
}

# The technology LEF gives the cut layers no resistance, so the extractor
# would draw every via as a short. Each cut takes the kit's via resistance
# from its RC settings (kilohms there, ohms here). Without them the reset
# and clock nets of the top read about 15 ps faster than at sign-off.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::env(KIT_RC)]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
      [$tech findLayer $cut] setResistance [expr {$resistance * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no via resistance found in $::env(KIT_RC)"
  }
}

# The extracted wires reach the timer only through a SPEF file.
proc read_extracted {spef} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::env(KIT_RULES)
  write_spef $spef
  read_spef $spef
}

# Tracks over capacity, summed over the congested gcells of a report.
proc congestion_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set total 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
    incr total $tracks
  }
  close $channel
  return $total
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
