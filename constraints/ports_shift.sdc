# Port budgets in shift mode

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]

# Scan ports
# The chip's test access reaches scan_in and scan_out through the package and across the die, and we give it 3 ns of the 10 ns
# shift period. That leaves the chain ends far more time than they need, so the figure is a bound for the chip, not a target here.
set_input_delay {*}$scan_outside -add_delay -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -add_delay -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -add_delay -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -add_delay -min 0 [get_ports scan_out*]

# Functional ports
# The neighbours shift on scan_clk too, through the same flops and wires, so each interface keeps its functional budget.

# North and South phase
set north_inputs [get_ports -filter "direction == input" n_*]
set_input_delay {*}$scan_outside -add_delay -max 420 $north_inputs
set_input_delay {*}$scan_outside -add_delay -min 20 $north_inputs
set north_outputs [get_ports -filter "direction == output" {n_* half_phase}]
set_output_delay {*}$scan_outside -add_delay -max 420 $north_outputs
set_output_delay {*}$scan_outside -add_delay -min 0 $north_outputs

# South
set south_inputs [get_ports -filter "direction == input" s_*]
set_input_delay {*}$scan_outside -add_delay -max 940 $south_inputs
set_input_delay {*}$scan_outside -add_delay -min 0 $south_inputs
set south_outputs [get_ports -filter "direction == output" s_*]
set_output_delay {*}$scan_outside -add_delay -max 940 $south_outputs
set_output_delay {*}$scan_outside -add_delay -min 0 $south_outputs

# West and East
set_input_delay {*}$scan_outside -add_delay -max 1030 [get_ports {w_dfi_in* e_dfi_in*}]
set_input_delay {*}$scan_outside -add_delay -min 0 [get_ports {w_dfi_in* e_dfi_in*}]
set_output_delay {*}$scan_outside -add_delay -max 1030 [get_ports {w_dfi_out* e_dfi_out*}]
set_output_delay {*}$scan_outside -add_delay -min 0 [get_ports {w_dfi_out* e_dfi_out*}]
