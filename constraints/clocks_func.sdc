# Functional clocks

create_clock -name clk_core -period 938 -waveform {0 469} [get_ports clk_core]
create_clock -name clk_nbr -period 1876 -waveform {0 938} [get_ports clk_nbr]

# clk_half gate
set half_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*" *half_clock_gate*]
if {[llength $half_gate] != 1} {
    error "expected one clock gate in the clocking unit, found [llength $half_gate]"
}

# clk_half is clk_core through the root gate, whose enable toggles every cycle, so it rises on every other clk_core edge.
create_generated_clock -name clk_half -master_clock clk_core -source [get_pins -of_objects $half_gate -filter "lib_pin_name == CLK"] -edges {1 2 5} [get_pins -of_objects $half_gate -filter "lib_pin_name == GCLK"]

# Uncertainty
set_clock_uncertainty -setup 28.14 [get_clocks clk_core]
set_clock_uncertainty -setup 56.28 [get_clocks {clk_half clk_nbr}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half clk_nbr}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_half clk_nbr}]
}
