# ==========================================================================
# cts.tcl
# Clock tree, SRAM clock lead and repair
# ==========================================================================

source flow/lib.tcl

load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --------------------------------------------------------------- tracing --
# The cell that drives a pin's net, seen through buffers and inverters.
proc data_source {term} {
  set net [$term getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The cell that drives a pin's net, seen through buffers only.
proc clock_source {term} {
  set net [$term getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc pin_of {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

# ------------------------------------------------------------------ tree --
# Clock wires are priced as M5, where the trunks will run. The skew bound
# (clock_max_skew) keeps the tree builder from trading skew for slack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}[tool_cts_options]

# ------------------------------------------------------------ SRAM clocks --
# The tree builder balances each SRAM's clock gate like a register, about
# two buffers above the leaves. The gate is then hung on the net above the
# buffer that drives it, so the macro's clock leads the registers at its
# pins and SRAM input hold is met without delay cells.
set sram_gates {}
foreach macro [macros_of fakeram*] {
  set gate [clock_source [$macro findITerm clk]]
  if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$macro getName] is not clocked by its own clock gate"
  }
  set register [data_source [$macro findITerm {addr_in[0]}]]
  if {$register eq "NULL" || ![regexp {^SDF} [[$register getMaster] getName]]} {
    error "no address register found for [$macro getName]"
  }
  for {set lift 0} {$lift < $sram_clock_lift} {incr lift} {
    set net [[$gate findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $above
  }
  lappend sram_gates [list $macro $register]
}
puts "SRAM clock gates lifted: [llength $sram_gates]"

# ---------------------------------------------------------------- repair --
# Port budgets move with the tree, so the constraints are read again once
# the tree's wires are estimated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_skew > [report_file cts_skew.rpt]

# Lead of each macro's clock over its address register at the fast corner
set out [open [report_file cts_sram_lead.rpt] w]
puts $out [format "%-40s %10s %10s %8s" macro macro_ps register_ps lead_ps]
foreach entry $sram_gates {
  lassign $entry macro register
  set macro_time    [get_property [pin_of $macro clk] arrival_min_rise]
  set register_time [get_property [pin_of $register CLK] arrival_min_rise]
  puts $out [format "%-40s %10.1f %10.1f %8.1f" [string map {\\ {}} [$macro getName]] \
    $macro_time $register_time [expr {$register_time - $macro_time}]]
}
close $out
report_cts -out_file [report_file cts_tree.rpt]

free_repair_cells
repair_timing -setup
if {$tree_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
bar_repair_cells

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file cts_hold.rpt]
report_clock_skew >> [report_file cts_skew.rpt]
report_utilization [report_file cts_utilization.rpt]
write_summary cts

save_stage cts
