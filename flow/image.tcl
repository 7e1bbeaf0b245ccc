# ==========================================================================
# image.tcl
# Picture of the placed layout
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
# Stage and scale can be changed for the documents' small pictures.
set stage  [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set scale  [expr {[info exists ::env(IMAGE_SCALE)] ? $::env(IMAGE_SCALE) : 4}]
set output [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/$level.png"}]
read_def $build_dir/$stage/$level.def

# ---------------------------------------------------------------- picture --
# Macros, cells and pins only: the supply grid would cover the placement.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}

# Four pixels a micron keep the top's channels of cells visible.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -width [expr {round($scale * $width)}] {*}$hidden $output
