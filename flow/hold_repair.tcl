# Timing repair with one corner and one mode loaded

# With both corners in one session, OpenSTA gives clk_half the other corner's
# latency up to its gate, which shows hold misses at clk_half crossings that no
# single corner has. Each corner is therefore repaired in a session of its own,
# the fast one for hold only and the slow one for setup and hold.
#
# REPAIR_MODE=shift repairs hold at the fast corner in the sign-off shift mode.
# There the ports count from scan_clk at the register nearest its mean arrival,
# and the clk_half registers behind the crossing's delay buffers clock about 30 ps
# later. In the second full pass, fill_hold_valid read +3.7 ps in shift on this
# estimate after the tree and -4.2 ps at sign-off, and 16 South inputs missed.
# Paths from the inputs therefore get SHIFT_PORT_HOLD_MARGIN more hold margin
# than the rest. Register paths keep HOLD_SLACK_MARGIN: thousands of scan-chain
# hops lie just above it, and a larger margin for all of them took 3,287 hold
# buffers (9.5% of cell area, over the 8% limit) in a trial of this session.
#
# REPAIR_MODE=setup repairs setup alone at the slow corner in func, last of all.
# The shift session sees no func setup, since scan_clk has 10 ns, so it can put a
# hold buffer on a port whose func paths have little room: in a trial of the
# release 1.1 outline, a 104 ps delay cell on n_update_valid left the path to
# evict.idle at -97.8 ps at SS after global routing, with setup +5.4 ps before
# that session. The hold buffers are held (dont_touch) in this session, so that
# setup is mended around them and hold keeps what the sessions before it gave.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(REPAIR_CORNER)
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
set ::env(CORNERS) $corner
if {$mode in {func setup}} {
  load_design $::env(REPAIR_STAGE).odb $::env(REPAIR_STAGE).sdc
} elseif {$mode eq "shift"} {
  # The sign-off mode's constraints, with the built tree
  set mode_sdc [file join $::env(RESULTS_DIR) $::env(REPAIR_STAGE)_repair_shift.sdc]
  set file [open $mode_sdc w]
  puts $file "set ::clock_tree_built 1"
  puts $file "source [file join [file dirname $::env(PROJECT_SDC_FILE)] shift.sdc]"
  close $file
  load_design $::env(REPAIR_STAGE).odb [file tail $mode_sdc]
  set_propagated_clock [all_clocks]
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
  # would leave every gated register untimed. Only the scan flops' SE pins are
  # held, so that the clock passes the gates.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
} else {
  utl::error FLW 1050 "REPAIR_MODE must be func, shift or setup, not $mode."
}
set_dont_use $::env(DONT_USE_CELLS)
# The platform bars the HB delay cells with the other *xp* cells. Each gives several
# times a BUFx2's delay for its area, so hold takes far fewer cells with them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

if {$mode eq "setup"} {
  set held {}
  foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      lappend held $cell
    }
  }
  utl::info FLW 1051 "Setup repair at $corner with [llength $held] hold buffers held."
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  repair_timing_helper -setup
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
} elseif {$corner eq "slow"} {
  source [file join [file dirname [info script]] crossing_balance.tcl]
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
if {$mode eq "shift"} {
  # Only the paths from the inputs remain in this second round.
  set_false_path -hold -from [all_registers -clock_pins]
  set ::env(HOLD_SLACK_MARGIN) [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SHIFT_PORT_HOLD_MARGIN)}]
  repair_timing_helper -hold
  unset_path_exceptions -hold -from [all_registers -clock_pins]
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage $::env(REPAIR_STAGE)_[expr {$mode eq "func" ? $corner : "${corner}_$mode"}]
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_STAGE).odb
