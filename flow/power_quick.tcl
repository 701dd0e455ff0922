# Quick power estimate of a stage at the typical corner

# Ideas are judged on the placed or clock-tree database before routing. The
# activity is a sign-off run's workload activity, whose register, gate and SRAM pin
# names carry over between layouts of the same RTL; OpenSTA propagates it through
# the logic between them. Figures are estimates for comparing stages and trials,
# not sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(QUICK_STAGE)
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
set ::env(CORNERS) typical
# A sub-stage such as 4_1_cts has no constraints file of its own.
set sdc $stage.sdc
if {![file exists [file join $::env(RESULTS_DIR) $sdc]]} {
  set sdc [lindex [split $stage _] 0]_[lindex [split $stage _] end].sdc
}
load_design $stage.odb $sdc

if {[string match 6_* $stage]} {
  read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Workload activity
if {![file readable $::env(QUICK_ACTIVITY)]} {
  utl::error FLW 1300 "Activity file $::env(QUICK_ACTIVITY) is missing."
}
namespace eval ::so {}
source $::env(QUICK_ACTIVITY)

# SRAM port clocks
# A gated port clock toggles only in the cycles whose enable is high. Where the
# activity was taken from an ungated layout, its gate output gets the clock's rate
# scaled by the duty of the port's enable pin.
set clock_density [lindex $::so::activity(clk_core) 0]
set gated 0
foreach sram [get_cells -filter "ref_name =~ fakeregfile_*" *] {
  set sram_name [string map {\\ {}} [get_full_name $sram]]
  foreach {clock_pin enable_pin} {wclk wen_in rclk ren_in} {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == $clock_pin"]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set gclk_name [string map {\\ {} / .} [get_full_name $driver]]
    if {[info exists ::so::activity($gclk_name)]} {
      continue
    }
    set enable_name $sram_name.$enable_pin
    if {![info exists ::so::activity($enable_name)]} {
      utl::error FLW 1301 "No activity for $enable_name."
    }
    set duty [lindex $::so::activity($enable_name) 1]
    sta::set_power_pin_activity $driver [expr {$clock_density * $duty}] [expr {$duty / 2.0}]
    sta::set_power_pin_activity $pin [expr {$clock_density * $duty}] [expr {$duty / 2.0}]
    incr gated
  }
}
utl::info FLW 1302 "$gated gated SRAM clock pins annotated from their enables."

# Totals and groups
report_power
set clock_tree 0.0
set clock_tree_count 0
foreach inst [get_cells clkbuf_*] {
  set clock_tree [expr {$clock_tree + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  incr clock_tree_count
}
utl::info FLW 1303 [format "%s clock-tree buffers: %d, %.3f mW" $stage $clock_tree_count [expr {$clock_tree * 1e3}]]
