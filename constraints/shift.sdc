# Shift mode

set constraints [file dirname [info script]]
source [file join $constraints clocks_shift.sdc]

# test_mode high selects scan_clk at both clock muxes, so it drives every tree.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints environment.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints ports_shift.sdc]
