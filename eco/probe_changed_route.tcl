# Probe, not part of the ECO flow: detailed routing of only the ECO's changed nets on
# 6_0_eco_placed.odb (whose changed nets have no wires), with the wires of the nets
# named in PROBE_PINS destroyed too. PROBE_PINS lists pins, one a line, that had no
# access point (DRT-1231) in an earlier attempt; eco/probe_changed_route.sh grows it.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set stripped 0
if {[file exists $::env(PROBE_PINS)]} {
  set f [open $::env(PROBE_PINS)]
  foreach line [split [read $f] "\n"] {
    set full [string trim $line]
    if {$full eq ""} {
      continue
    }
    set slash [string last / $full]
    set iname [string range $full 0 [expr {$slash - 1}]]
    set pin [string range $full [expr {$slash + 1}] end]
    set inst [$block findInst $iname]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $iname]]
    }
    if {$inst eq "NULL"} {
      error "probe: no instance $iname"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
      puts "probe: stripped [$net getName] for $full"
    }
  }
  close $f
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "probe: $stripped nets stripped, $unrouted signal nets without wires"
set route_args [list -output_drc $::env(REPORTS_DIR)/probe_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
pin_access
detailed_route {*}$route_args
puts "probe: routed, design_is_routed [design_is_routed]"
orfs_write_db $::env(RESULTS_DIR)/probe_routed.odb
