# Flow constraints, with test_mode and scan_en left free so that repair also meets the shift paths

# ORFS reads a copy of this file from its results folder during synthesis, while SDC_FILE still names the original.
if {[info exists ::env(SDC_FILE)]} {
    set constraints [file dirname [file normalize $::env(SDC_FILE)]]
} else {
    set constraints [file dirname [file normalize [info script]]]
}
source [file join $constraints clocks_func.sdc]
source [file join $constraints clocks_shift.sdc]

# The clock muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -name test_clocks -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_half clk_nbr}]

source [file join $constraints environment.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints ports_shift.sdc]

# Test controls
# Sign-off holds scan_en and test_mode by case analysis in each mode. Here they are timed on scan_clk, so that the flow
# buffers their wide fanout and check_setup finds every scan flop's enable constrained.
set_input_delay -clock scan_clk 0 [get_ports {scan_en test_mode}]
# Both are static within each mode, so a hold repair on their fanout would add buffers that no mode needs.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Reset ports
# check_setup counts an endpoint that only a set_max_delay reaches as unconstrained. Here the reset ports also count from
# their own clocks, so the flow's check stays strict, while the set_max_delay of resets.sdc still sets their bound.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_nbr 0 [get_ports rst_nbr_n]

# Fanout
# In the second full pass one buffer drove 113 mux selects packed into a few rows. Its wire estimate before routing
# (13.4 fF) matched the extraction (14.2 fF), but the routed slew at its loads was 309 ps at FF against 110 ps on the
# estimate, and sign-off found 31 pins up to 341 ps over Liberty's 320 ps limit. Repair therefore splits every net of
# more than 64 loads. Sign-off's modes set no fanout limit; this one is the flow's.
set_max_fanout 64 [current_design]
