# Functional mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_func.sdc]

# test_mode low selects clk_core and clk_nbr at the clock muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional input of every scan flop and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints environment.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints ports_func.sdc]
