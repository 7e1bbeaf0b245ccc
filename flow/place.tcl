# ==========================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ==========================================================================

source flow/lib.tcl

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------- input registers --
# The spine runs between the west column's two tiles, and the input
# registers' area takes its first input_region_length of it.
if {$level eq "vte_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles [macros_of $tile_master]
  set west_x [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
  set column {}
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMin] == $west_x} {
      lappend column [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $column] != 2} {
    error "expected two tiles in the west column, found [llength $column]"
  }
  lassign [lsort -integer -index 0 $column] south north
  set spine_low  [lindex $south 1]
  set spine_high [lindex $north 0]
  set halo [expr {round($macro_halo * $dbu)}]

  set region [odb::dbRegion_create $block input_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region 0 [expr {$spine_low + $halo}] \
    [expr {round($input_region_length * $dbu)}] [expr {$spine_high - $halo}]
  set group [odb::dbGroup_create $region input_registers]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp -- $input_registers [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "region input_registers: $members cells"
}

# ------------------------------------------------------- first placement --
# The chains are ordered by location, so the cells need places first.
global_placement -skip_io -density $place_density

# ------------------------------------------------------------ scan chains --
source flow/scan_stitch.tcl

# --------------------------------------------------------- timed placement --
global_placement -timing_driven -skip_initial_place -density $place_density

# Every port that switches gets a buffer of its own.
buffer_ports

# --------------------------------------------------------- port registers --
# The cells that a port reaches through buffers and inverters alone,
# ending in registers, or nothing where it meets other logic.
proc port_cells {port} {
  set net [$port getNet]
  set cells {}
  if {[$port getIoType] eq "INPUT"} {
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {![regexp {^(SDF|DFF)} $master] || [[$term getMTerm] getName] ne "D"} {
          return {}
        }
        lappend cells $inst
      }
    }
    return $cells
  }
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[regexp {^(SDF|DFF)} $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The placer pulls a port's register towards the logic that it feeds or
# reads, which leaves too little of the port's budget for the wire from
# the pin. Each such register and its port buffers are moved to the pin.
# Scan ports are left out, since their registers are the chains' ends,
# except those that feed a scan input stage, which stands beside its pin.
set stage_names [lmap inst [scan_stages] { $inst getName }]
proc feeds_stage {port} {
  foreach inst [port_cells $port] {
    if {[$inst getName] in $::stage_names} {
      return 1
    }
  }
  return 0
}
set all_ports [expr {[info exists port_registers_at_pins] && $port_registers_at_pins}]
if {$all_ports || [llength $stage_names]} {
  set moved 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getNet] eq "NULL" || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    if {!($all_ports && ![regexp {^(clk|scan_)} [$port getName]]) && ![feeds_stage $port]} {
      continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_cells $port] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "port registers and buffers moved to their pins: $moved"
}

# ----------------------------------------------------------- scan enable --
# scan_en is held by case analysis, so its net is buffered only on request.
# Where the level gives its tree, the tree is built here by location and
# kept from repair, which would string it into a chain.
if {[info exists scan_enable_levels]} {
  source flow/scan_enable_tree.tcl
  keep_scan_enable_tree 1
}

# ----------------------------------------------------------- reset trunk --
if {[info exists reset_trunk_ends]} {
  source flow/reset_trunk.tcl
}

# ------------------------------------------------------------ slew, load --
estimate_parasitics -placement
repair_design {*}[tool_repair_design_options]

# ---------------------------------------------------------- timing repair --
free_repair_cells
repair_timing -setup
bar_repair_cells

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file place_setup.rpt]
report_checks -path_delay max -group_path_count 200 -format end \
  > [report_file place_setup_ends.rpt]
report_worst_slack -max > [report_file place_summary.rpt]
report_tns >> [report_file place_summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file place_electrical.rpt]
report_utilization [report_file place_utilization.rpt]
report_design_area
write_summary place

save_stage place
