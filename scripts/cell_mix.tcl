# ==========================================================================
# cell_mix.tcl
# Utilization, SLVT share and hold-buffer area of a layout
# ==========================================================================

set level  $::env(LEVEL)
set out    $::env(REPORT)
set slvt_limit_pct 25.0
set hold_limit_pct 7.0
set failures 0

if {[catch {

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ count --
# Taps count into utilization as the placer counts them, while the shares
# are of the logic cells alone. Hold buffers are the repair's hold* cells
# and the kit's HB delay cells, which nothing else uses.
set cells 0
set slvt 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^hold\d+} [$inst getName]] || [regexp {^HB\d} $name]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
if {!$cells} {
  error "no logic cells in $::env(DEF)"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

# ----------------------------------------------------------------- report --
set report [open $out w]
puts $report [format "%-20s %s" layout $::env(DEF)]
puts $report [format "%-20s %12.1f" core_um2 $core_area]
puts $report [format "%-20s %12.1f" macro_um2 $macro_area]
puts $report [format "%-20s %12.1f" cell_um2 $cell_area]
puts $report [format "%-20s %12.1f" tap_fill_um2 $physical_area]
puts $report [format "%-20s %12.1f" utilization_pct $utilization]
puts $report [format "%-20s %12d" logic_cells $cells]
puts $report [format "%-20s %12d" slvt_cells $slvt]
puts $report [format "%-20s %12.2f   limit %.0f" slvt_pct $slvt_pct $slvt_limit_pct]
puts $report [format "%-20s %12d" hold_cells $hold_cells]
puts $report [format "%-20s %12.1f" hold_um2 $hold_area]
puts $report [format "%-20s %12.2f   limit under %.0f" hold_pct $hold_pct $hold_limit_pct]
close $report

if {$slvt_pct > $slvt_limit_pct} {
  puts [format "cell_mix: FAIL %s has %.1f%% SLVT cells" $level $slvt_pct]
  incr failures
}
if {$hold_pct >= $hold_limit_pct} {
  puts [format "cell_mix: FAIL %s has %.1f%% of its cell area in hold buffers" $level $hold_pct]
  incr failures
}

} message]} {
  puts "cell_mix: FAIL cannot run: $message"
  exit 1
}
puts [format "cell_mix: %s utilization %.1f%%, SLVT %.1f%%, hold buffers %.2f%%" $level $utilization $slvt_pct $hold_pct]
exit [expr {$failures > 0}]
