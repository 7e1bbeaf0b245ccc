# ==========================================================================
# vte_tile.common.sdc
# Tile port budgets, drive and load
# ==========================================================================

source [file join [file dirname [info script]] vte_derate.sdc]

# ----------------------------------------------------------- drive, load --
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------- budgets --
# Every tile port is registered beside its pin, while the top drives or
# takes it through a channel register and up to about 200 um of buffered
# wire. The top therefore gets 60% of the period outside each pin, counted
# from the tile's mean clock arrival, and the tile keeps the rest.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set outside_max  [expr {0.60 * $clk_period}]

# Downstream bus and reset
set bus_inputs [get_ports {rst_n wgt_valid wgt_data[*] tok_valid tok_last cfg_valid res_credit}]
set_input_delay {*}$outside -max $outside_max $bus_inputs
set_input_delay {*}$outside -min 0            $bus_inputs

# Upstream words and status
set bus_outputs [get_ports {wgt_credit res_valid res_data[*] res_last sts_busy}]
set_output_delay {*}$outside -max $outside_max $bus_outputs
set_output_delay {*}$outside -min 0            $bus_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $outside_max $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
