# ==========================================================================
# views.tcl
# Abstract, timing view and parasitics of the routed layout
# ==========================================================================

source flow/lib.tcl

set corner $::env(CORNER)

read_libraries
read_db $build_dir/finish/$level.odb

source $::env(KIT_RC)
file mkdir $build_dir/views
read_extracted $build_dir/views/${level}_$corner.spef

# The slow library's driving cell would be counted into every arc of the
# view, so the constraints are read without it. They are read after
# extraction, so that port budgets count from the routed clock arrivals.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# The view serves the top in every mode, so scan enable is left free:
# held by case analysis, it would get no setup or hold arc, and the top
# could not time it into the tile in capture.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

# The abstract's obstructions reach 23 nm past the outline, where the top's
# wires meet the pins on the edge and short with them, so they are cut back
# to the outline.
proc clip_obstructions {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set limits [list 0 0 $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      lassign $limits left bottom right top
      set line [format "%s%s %s %s %s%s" $head [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
        [expr {min($x1, $right)}] [expr {min($y1, $top)}] $tail]
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

# ----------------------------------------------------------------- views --
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
  clip_obstructions $build_dir/views/$level.lef
}
