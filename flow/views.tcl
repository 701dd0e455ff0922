# Timing model of the routed block in one mode at one corner

# One corner a session, since with several loaded the fast model gets the slow
# corner's clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
if {$view_corner eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints of the mode
# Clock ports are left undriven, since write_timing_model would add their
# driving cell's delay, 29 ps at the slow corner, to every arc.
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set ::clock_tree_built 1
set ::clock_port_drivers 0
read_sdc [file join $constraints $view_mode.sdc]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which left
# 4,903 of the 8,510 scan flops unclocked in shift. Only the scan flops' SE pins
# are held there.
if {$view_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

# write_timing_model makes arcs only to clocks that have a port, so clk_half
# would leave the South ports without any. Without the generated clock,
# clk_core reaches the South registers through the root gate and their arcs
# refer to clk_core. The deletion leaves the South port delays' reference pins
# behind in OpenSTA, and any later timing report crashes. write_timing_model
# sets port delays aside before it times the design, so nothing else may time
# it in this session.
if {[llength [get_clocks -quiet clk_half]]} {
  delete_generated_clock [get_clocks clk_half]
}

# Model
set library island_cwb_${view_mode}_$view_corner
write_timing_model -library_name $library -cell_name island_cwb [file join $::env(VIEW_DIR) $library.lib]
