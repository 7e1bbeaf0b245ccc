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

# Misses that signoff/pending lists by item, such as
# flat_timing.func.slow.setup, or by a pattern of items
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
# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, which reads the tiles as blocks.
# The tiles' clk pins are cut while the constraints are read, in every
# mode, so that no tile register joins that mean. In shift each pair clock
# reaches the top's scan input stages of its pair, so its ports count from
# them, as in sign-off.
set tile_clock_pins [lmap tile $tiles { get_pins [get_name $tile]/clk }]
set cut $::env(PROPAGATED)
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
if {$cut} {
  set_disable_timing $tile_clock_pins
}
read_sdc constraints/vte_top.$mode.sdc
set means {}
if {$::env(PROPAGATED)} {
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
  set_propagated_clock [all_clocks]
}
if {$cut} {
  unset_disable_timing $tile_clock_pins
}
report_parasitic_annotation -report_unannotated > $out.unannotated

# Reference pins as read back from the constraints
write_sdc $out.sdc
set file [open $out.sdc]
set written [read $file]
close $file
set references {}
set name {(?:\{([^\}]+)\}|([^\s\]\{]+))}
foreach {line braced clock braced_pin pin} [regexp -all -inline -line -- \
    "-clock \\\[get_clocks $name\\\].*-reference_pin \\\[get_pins $name\\\]" $written] {
  dict set references [list $braced$clock $braced_pin$pin] 1
}
if {$::env(PROPAGATED) && ![dict size $references]} {
  error "no port budget has a reference pin in $out.sdc"
}

# ---------------------------------------------------------------- report --
set report [open $out w]
puts $report [format "%-8s %-6s %-6s %10s %12s  %s" mode corner check wns_ps tns_ps result]

# A reference inside a tile, on a clock that the top's registers share,
# would move every budget of that clock.
proc in_tile {name} {
  foreach tile $::tiles {
    if {[string first "[get_name $tile]/" $name] == 0} {
      return 1
    }
  }
  return 0
}
foreach key [dict keys $references] {
  lassign $key clock pin
  set mean -
  if {[dict exists $means $clock] && [dict get $means $clock] != 0} {
    set mean [format %.1f [dict get $means $clock]]
  }
  with_output_to_variable text { report_arrival -digits 1 [get_pins $pin] }
  set arrival -
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set arrival [format %.1f [expr {($early + $late) / 2 - $edge}]]
  }
  set shared 0
  foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![in_tile [get_full_name $register]]} {
      set shared 1
      break
    }
  }
  set result PASS
  if {$shared && [in_tile $pin]} {
    set result FAIL
    incr failures
  }
  puts $report [format "%-8s %-6s %-9s %-12s mean %7s  pin %7s  %s  %s" \
    $mode $corner reference $clock $mean $arrival $pin $result]
}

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

# Worst slack by kind of path, with its ends, which decides where a miss
# is mended
set kinds [dict create \
  reg_to_reg [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  inputs     [list -from [all_inputs]] \
  outputs    [list -to [all_outputs]]]
foreach {check side} {setup max hold min} {
  dict for {kind scope} $kinds {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$scope] {
      if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {![llength $worst]} {
      puts $report [format "%-8s %-6s %-6s %-10s %10s" $mode $corner $check $kind -]
      continue
    }
    puts $report [format "%-8s %-6s %-6s %-10s %10.1f  %s -> %s" $mode $corner $check $kind \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out.setup_paths
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -sort_by_slack -digits 1 > $out.input_paths
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -sort_by_slack -digits 1 > $out.output_paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out.hold_paths
report_check_types -violators -max_slew -max_capacitance > $out.electrical

} message]} {
  puts "flat_timing: FAIL cannot run: $message"
  exit 1
}
puts "flat_timing: report in $out"
exit [expr {$failures > 0}]
