# ==========================================================================
# pdn.tcl
# Supply grid
# ==========================================================================

source flow/lib.tcl

load_stage floorplan

# ------------------------------------------------------------ connections --
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- cell grid --
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
foreach {lower upper cut_pitch} $core_connections {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ------------------------------------------------------------ macro grids --
# The core straps cross every macro. A macro grid only adds the vias from
# the straps down to the macro's own supply pins.
foreach {name masters lower upper cut_pitch} $macro_connections {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
