# ==========================================================================
# vte_top.common.sdc
# Top derates, port drive and load
# ==========================================================================

source [file join [file dirname [info script]] vte_derate.sdc]

# ----------------------------------------------------------- drive, load --
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------- ports --
set weight_inputs   [get_ports {wgt_tvalid wgt_tdata[*] wgt_tlast}]
set token_inputs    [get_ports {tok_tvalid tok_tdata[*] tok_tlast tok_tdest[*]}]
set result_outputs  [get_ports {res_tvalid res_tdata[*] res_tlast res_tid[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set functional_inputs  [concat $weight_inputs $token_inputs [get_ports res_tready] $register_inputs]
set functional_outputs [concat [get_ports {wgt_tready tok_tready}] $result_outputs $register_outputs]

# Chip chains k*K to k*K+K-1 run through tile pair k, and the last bits
# belong to the top's own chains.
set tile_chains [llength [get_pins u_tile0/scan_in[*]]]
set scan_bits   [llength [get_ports scan_in[*]]]

# -------------------------------------------------------- port budgets --
# The specification's budgets of the stream and register ports, against the
# core and register clock arrivals given. Test modes set them too, on the
# scan clock, only so that no port goes without a delay before their false
# paths cut them.
proc functional_port_delays {core register} {
  upvar weight_inputs weight_inputs token_inputs token_inputs
  upvar result_outputs result_outputs
  upvar register_inputs register_inputs register_outputs register_outputs

  set_input_delay  {*}$core -max 408 $weight_inputs
  set_input_delay  {*}$core -min 0   $weight_inputs
  set_output_delay {*}$core -max 408 [get_ports wgt_tready]
  set_output_delay {*}$core -min 0   [get_ports wgt_tready]

  set_input_delay  {*}$core -max 333 $token_inputs
  set_input_delay  {*}$core -min 0   $token_inputs
  set_output_delay {*}$core -max 333 [get_ports tok_tready]
  set_output_delay {*}$core -min 0   [get_ports tok_tready]

  set_input_delay  {*}$core -max 296 [get_ports res_tready]
  set_input_delay  {*}$core -min 0   [get_ports res_tready]
  set_output_delay {*}$core -max 296 $result_outputs
  set_output_delay {*}$core -min 0   $result_outputs

  set_input_delay  {*}$register -max 4000 $register_inputs
  set_input_delay  {*}$register -min 0    $register_inputs
  set_output_delay {*}$register -max 4000 $register_outputs
  set_output_delay {*}$register -min 0    $register_outputs
}
