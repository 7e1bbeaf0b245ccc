# ==========================================================================
# flat_timing.tcl
# Timing of the top with every tile's netlist and parasitics
# ==========================================================================

# One mode and one corner a session, because a session with several
# corners mixes their clock arrivals.
set mode    $::env(MODE)
set corner  $::env(CORNER)
set out     $::env(REPORT)
set failures 0

# Misses that signoff/pending lists under flat_timing or its items, such
# as flat_timing.func.slow.setup
proc pending {item} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set file [open signoff/pending]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    set key [lindex [regexp -inline {^\S+} $row] 0]
    if {$key ne "" && ![string match *:* $key] && [string match $key $item]} {
      return 1
    }
  }
  return 0
}

if {[catch {

# ----------------------------------------------------------------- design --
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier vte_top

# ------------------------------------------------------------ parasitics --
read_spef $::env(TOP_SPEF)
# Linking keeps the hierarchy and gives each tile a module of its own
# (vte_tile, vte_tile_u_tile1 and so on).
set tiles {}
foreach cell [get_cells *] {
  if {[regexp {^vte_tile(_\w+)?$} [get_property $cell ref_name]]} {
    lappend tiles $cell
  }
}
if {[llength $tiles] != 6} {
  error "found [llength $tiles] tile instances, not 6"
}
foreach tile $tiles {
  read_spef -path [get_name $tile] $::env(TILE_SPEF)
}

# ------------------------------------------------------------ constraints --
# On a layout with a tree the port budgets take a reference pin at the mean
# register arrival, which the constraints find only when told the tree is
# built. Without it every port is timed against the ideal clock.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/vte_top.$mode.sdc
report_parasitic_annotation -report_unannotated > $out.unannotated
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- report --
set report [open $out w]
puts $report [format "%-8s %-6s %-6s %10s %12s  %s" mode corner check wns_ps tns_ps result]
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set result PASS
  if {$wns < 0} {
    if {[pending flat_timing.$mode.$corner.$check]} {
      set result PENDING
    } else {
      set result FAIL
      incr failures
    }
  }
  puts $report [format "%-8s %-6s %-6s %10.1f %12.1f  %s" $mode $corner $check $wns $tns $result]
}

# Worst slack by kind of path, which decides where a miss is mended
set kinds [dict create \
  reg_to_reg [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  inputs     [list -from [all_inputs]] \
  outputs    [list -to [all_outputs]]]
foreach {check side} {setup max hold min} {
  dict for {kind scope} $kinds {
    set worst -
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$scope] {
      set slack [get_property $path slack]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "-"} {
      set worst [format %.1f $worst]
    }
    puts $report [format "%-8s %-6s %-6s %-10s %10s" $mode $corner $check $kind $worst]
  }
}
close $report

report_checks -path_delay max -group_path_count 10 -digits 1 > $out.setup_paths
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -digits 1 > $out.input_paths
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -digits 1 > $out.output_paths
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold_paths
report_check_types -violators -max_slew -max_capacitance > $out.electrical

} message]} {
  puts "flat_timing: FAIL cannot run: $message"
  exit 1
}
puts "flat_timing: report in $out"
exit [expr {$failures > 0}]
