# ==========================================================================
# handoff_sdc.tcl
# One mode's constraints written out with their figures
# ==========================================================================

source flow/lib.tcl

set mode $::env(MODE)
set out  $::env(HANDOFF_SDC)

# ---------------------------------------------------------------- corners --
# Every corner is loaded with its own parasitics, so that the reference pin
# of each port budget is the register nearest the mean clock arrival at all
# corners. The one file then serves every corner.
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(LIBERTY) typical $::env(TYPICAL_LIBERTY) fast $::env(FAST_LIBERTY)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}

read_db $build_dir/finish/$level.odb
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/views/${level}_$corner.spef
}

# ------------------------------------------------------------ constraints --
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $out.tmp

# The driving cell is written with the name of the slow library, which a
# session of another corner lacks, so the name is dropped and the cell is
# taken from whichever library the session has loaded.
set channel [open $out.tmp]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $out w]
puts -nonewline $channel $text
close $channel
file delete $out.tmp
