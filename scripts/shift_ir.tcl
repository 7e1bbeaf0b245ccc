# ==========================================================================
# shift_ir.tcl
# Static IR drop in scan shift on each rail
# ==========================================================================

# Half of the scan flops toggle on each edge of their 250 MHz shift clock
# and the rest of the logic follows them. The tile is fed where the top's
# M7 straps cross its M6 supply pins. The top is fed at its bumps and
# carries each tile's shift power as a load at the tile's pins.

source flow/lib.tcl

set out         $::env(REPORT)
set share_pct   [dict get {vte_tile 0.8 vte_top 1.6} $level]
set load_factor 1.25
set supply      0.7
set failures    0

proc fail {text} {
  puts "shift_ir: FAIL $text"
  incr ::failures
}

if {[catch {

# ----------------------------------------------------------------- design --
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $build_dir/$::env(STAGE)/$level.odb
read_sdc constraints/$level.shift.sdc
source $::env(KIT_RC)
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------- activity --
# Ports stand still in shift but for the chain inputs.
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -activity 0.5

# The power engine reads a port's activity, not its case analysis, so a
# held port left at the default duty of one half opens each SRAM clock gate
# a quarter of the time. Held ports get the duty of the mode's constant.
sta::redirect_string_begin
foreach port [get_ports -filter "direction == input" *] {
  report_constant $port
}
set constants [sta::redirect_string_end]
set held {}
foreach {match name value} [regexp -all -inline -line {^(\S+) [01] case=([01])$} $constants] {
  set_power_activity -input_ports [get_ports $name] -activity 0.0 -duty $value
  lappend held $name=$value
}
if {![llength $held]} {
  error "no port is held by constants/$level.shift.sdc"
}

# Scan enable holds every register clock gate open, but the engine gates
# the clock by the functional enable alone. Those gates pass the clock.
set open_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[lindex [get_property [get_pins [get_full_name $gate]/SE] activity] 1] == 1.0} {
    lappend open_gates [get_pins [get_full_name $gate]/GCLK]
  }
}
if {[llength $open_gates]} {
  set_power_activity -pins $open_gates -activity 2.0 -duty 0.5
}
set own_power [lindex [sta::design_power [sta::cmd_scene]] 3]

# Each tile draws its own shift power through its supply pins.
set tile_power 0.0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vte_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles]} {
  set file [open $::env(TILE_REPORT)]
  if {![regexp -line {^shift_power_w\s+(\S+)} [read $file] -> tile_power]} {
    error "no shift power in $::env(TILE_REPORT)"
  }
  close $file
  foreach tile $tiles {
    set_pdnsim_inst_power -inst $tile -power $tile_power
  }
}

# ---------------------------------------------------------------- sources --
# Bumps stand in rows 50 um apart, centred on the die, with VDD and VSS in
# alternate rows and one bump on each M9 strap group of the row's net,
# feeding each strap of the group, as in the top's sign-off sources; each
# feed spans a square of pad um, the bump's pad across the group (pad 0:
# the strap's width). A strap with no strap of its net within group_gap um
# either side is a group cut short by the die's edge, with no bump over
# it. The tile takes one feed at each crossing of a 10.8 um grid of the
# top's M7 straps with its own M6 pins (group_gap 0: every strap).
proc strap_sources {net layer_name first step group_gap pad file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set boxes {}
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes $box
      set vertical [expr {[$box getDY] > [$box getDX]}]
      lappend centres [expr {double($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
  set out [open $file w]
  foreach box $boxes {
    set vertical [expr {[$box getDY] > [$box getDX]}]
    set centre [expr {double($vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$group_gap > 0} {
      set grouped 0
      foreach other $centres {
        if {$other != $centre && abs($other - $centre) < $group_gap} {
          set grouped 1
        }
      }
      if {!$grouped} {
        continue
      }
    }
    set width [expr {$pad > 0 ? $pad : double($vertical ? [$box getDX] : [$box getDY]) / $dbu}]
    set low   [expr {double($vertical ? [$box yMin] : [$box xMin]) / $dbu}]
    set high  [expr {double($vertical ? [$box yMax] : [$box xMax]) / $dbu}]
    for {set at [expr {$first + ceil(($low - $first) / $step) * $step}]} {$at <= $high} {set at [expr {$at + $step}]} {
      set point [expr {$vertical ? "$centre, $at" : "$at, $centre"}]
      puts $out [format "%s, %.3f, %.3f" $point $width [expr {[$net getSigType] eq "POWER" ? $::supply : 0.0}]]
      incr count
    }
  }
  close $out
  return $count
}

# ------------------------------------------------------------------ drop --
set report [open $out w]
puts $report [format "%-18s %12.6f" shift_power_w [expr {$own_power + [llength $tiles] * $tile_power}]]
puts $report [format "%-18s %12.6f" own_power_w $own_power]
puts $report [format "%-18s %12.6f" tile_power_w $tile_power]
puts $report [format "%-18s %12d" open_clock_gates [llength $open_gates]]
puts $report [format "%-18s %12s" held_ports [join $held ,]]
puts $report [format "%-8s %8s %10s %12s %12s %10s  %s" rail sources drop_mv drop_pct x1.25_pct limit_pct worst_um]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources $::env(CHECK_DIR)/$level.$net_name.vsrc
  if {$level eq "vte_top"} {
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set rows   [expr {int($height / 50.0)}]
    set first  [expr {($height - ($rows - 1) * 50.0) / 2 + ($net_name eq "VDD" ? 0.0 : 50.0)}]
    set count  [strap_sources $net M9 $first 100.0 6.0 12.0 $sources]
  } else {
    set count  [strap_sources $net M6 0.0 10.8 0 0 $sources]
  }
  if {!$count} {
    error "no sources found for $net_name"
  }
  set voltages $::env(CHECK_DIR)/$level.$net_name.voltage.csv
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst pin against its rail
  set file [open $voltages]
  set worst 0.0
  set where "-"
  foreach line [lrange [split [read $file] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 2} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 3],[lindex $fields 4]"
    }
  }
  close $file
  set pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%-8s %8d %10.2f %12.3f %12.3f %10.1f  %s" $net_name $count [expr {1000 * $worst}] $pct \
    [expr {$load_factor * $pct}] [expr {$load_factor * $share_pct}] $where]
  if {$pct > $share_pct} {
    fail [format "%s drops %.3f%% at the shift load, over the %s share of %.1f%%" $net_name $pct $level $share_pct]
  }
}
close $report

} message]} {
  puts "shift_ir: FAIL cannot run: $message"
  exit 1
}
puts "shift_ir: report in $out"
exit [expr {$failures > 0}]
