# Timing repair with one corner loaded

# With both corners in one session, OpenSTA gives clk_half the other corner's
# latency up to its gate, which shows hold misses at clk_half crossings that no
# single corner has. Each corner is therefore repaired in a session of its own,
# the fast one for hold only and the slow one for setup and hold.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(REPAIR_CORNER)
set ::env(CORNERS) $corner
load_design $::env(REPAIR_STAGE).odb $::env(REPAIR_STAGE).sdc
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
report_stage $::env(REPAIR_STAGE)_$corner
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_STAGE).odb
