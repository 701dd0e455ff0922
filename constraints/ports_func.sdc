# Port budgets in functional mode

source /opt/signoff/sdc.tcl

# North
set core_outside [at_mean_arrival clk_core]
set north_inputs [get_ports -filter "direction == input" n_*]
set_input_delay {*}$core_outside -max 420 $north_inputs
set_input_delay {*}$core_outside -min 20 $north_inputs
set north_outputs [get_ports -filter "direction == output" n_*]
set_output_delay {*}$core_outside -max 420 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South phase
set_output_delay {*}$core_outside -max 420 [get_ports half_phase]
set_output_delay {*}$core_outside -min 0 [get_ports half_phase]

# South
set half_outside [at_mean_arrival clk_half]
set south_inputs [get_ports -filter "direction == input" s_*]
set_input_delay {*}$half_outside -max 940 $south_inputs
set_input_delay {*}$half_outside -min 0 $south_inputs
set south_outputs [get_ports -filter "direction == output" s_*]
set_output_delay {*}$half_outside -max 940 $south_outputs
set_output_delay {*}$half_outside -min 0 $south_outputs

# West and East
set nbr_outside [at_mean_arrival clk_nbr]
set_input_delay {*}$nbr_outside -max 1030 [get_ports {w_dfi_in* e_dfi_in*}]
set_input_delay {*}$nbr_outside -min 0 [get_ports {w_dfi_in* e_dfi_in*}]
set_output_delay {*}$nbr_outside -max 1030 [get_ports {w_dfi_out* e_dfi_out*}]
set_output_delay {*}$nbr_outside -min 0 [get_ports {w_dfi_out* e_dfi_out*}]

# Scan ports
# The chain ends stay wired in functional mode, so each is timed on the clock of its chain, with the North budget.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 420 $core_chain_inputs
set_input_delay {*}$core_outside -min 20 $core_chain_inputs
set_output_delay {*}$core_outside -max 420 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set nbr_chain_inputs [get_ports {scan_in[14] scan_in[15]}]
set nbr_chain_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$nbr_outside -max 420 $nbr_chain_inputs
set_input_delay {*}$nbr_outside -min 20 $nbr_chain_inputs
set_output_delay {*}$nbr_outside -max 420 $nbr_chain_outputs
set_output_delay {*}$nbr_outside -min 0 $nbr_chain_outputs
