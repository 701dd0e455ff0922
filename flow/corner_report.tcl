# Timing and clock figures of a stage at one corner

# One corner a session, since with several loaded clk_half gets the other corner's
# latency up to its gate.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
if {$corner eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
set ::env(CORNERS) $corner
load_design $stage.odb $stage.sdc

# Parasitics of the stage
if {[string match 6_* $stage]} {
  read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage ${stage}_$corner
