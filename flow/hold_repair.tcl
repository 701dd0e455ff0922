# Timing repair with one corner loaded

# With both corners in one session, OpenSTA gives clk_half the other corner's
# latency up to its gate, which shows hold misses at clk_half crossings that no
# single corner has. Each corner is therefore repaired in a session of its own,
# the fast one for hold only and the slow one for setup and hold.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(REPAIR_CORNER)
set ::env(CORNERS) $corner

# Shift hold
# The flow's SDC leaves scan_en free and times the ports against the functional
# clocks, which left South inputs 10 to 20 ps short of hold in shift at
# sign-off. A session with REPAIR_MODE=shift reads the shift mode's own SDC.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "flow"}]
if {$mode eq "shift"} {
  set mode_sdc $::env(REPAIR_STAGE)_shift.sdc
  set file [open [file join $::env(RESULTS_DIR) $mode_sdc] w]
  puts $file "set ::clock_tree_built 1"
  puts $file "source [file join [file dirname $::env(PROJECT_SDC_FILE)] shift.sdc]"
  close $file
  load_design $::env(REPAIR_STAGE).odb $mode_sdc
  set_propagated_clock [all_clocks]
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so only
  # the scan flops' SE pins are held.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
} else {
  load_design $::env(REPAIR_STAGE).odb $::env(REPAIR_STAGE).sdc
}
set_dont_use $::env(DONT_USE_CELLS)
# The platform bars the HB delay cells with the other *xp* cells. Each gives several
# times a BUFx2's delay for its area, so hold takes far fewer cells with them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

if {$corner eq "slow"} {
  source [file join [file dirname [info script]] crossing_balance.tcl]
  repair_timing_helper
} else {
  repair_timing_helper -hold
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage $::env(REPAIR_STAGE)_${corner}[expr {$mode eq "shift" ? "_shift" : ""}]
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_STAGE).odb
