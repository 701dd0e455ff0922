# Detailed routing of the ECO's placed database

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set block [ord::get_db_block]

# Routing only the changed nets stopped at DRT-1231 on a pin of an untouched net, with a patch
# of 1,477 cells and again with one of six, at tag_array.entry[55].tag[9]'s scan enable in both.
# So every signal net is routed again from the global routes that the incremental global
# routing kept.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set access_args {}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend access_args -db_process_node $::env(dbProcessNode)
  lappend route_args -db_process_node $::env(dbProcessNode)
}
pin_access {*}$access_args
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1065 "The ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
