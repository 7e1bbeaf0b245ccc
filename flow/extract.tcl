# ==========================================================================
# extract.tcl
# Extraction of a routed layout from its DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cut resistances as the kit's RC settings give them, in ohms
set channel [open $::env(KIT_RC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(SPEF)
