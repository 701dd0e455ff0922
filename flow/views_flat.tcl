# Flat timing of the routed block in one mode at one corner, with the sign-off SDC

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

set flow [file dirname [file normalize [info script]]]
source [file join $flow views_timing.tcl]
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow] constraints $view_mode.sdc]

# Clock arrival at the loads of a clock port, which is the port driver's delay
# and the wire's
proc port_arrival {port clock side} {
  set times {}
  set edges [[lindex [$port vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend times [clock_arrival [[$edges next] to_pin] $clock $side]
  }
  $edges finish
  if {![llength $times]} {
    error "[get_full_name $port] drives no cell"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Master clock of a generated clock, from the clocks at the inputs of the cell
# that drives its source pin
proc master_of {pin} {
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set paths [[lindex [$input vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [[$paths next] tag] -> master]
          && ![[sta::find_clock $master] is_generated]} {
        $paths finish
        return $master
      }
    }
    $paths finish
  }
  error "no master clock reaches the cell of [get_full_name $pin]"
}

set figures [list [list mode $view_mode] [list corner $view_corner]]

# Clocks
# The port budgets count from the reference register that the sign-off SDC
# chose for each clock. Beside its arrival we keep the arrival behind the
# clock's root port, which is the port driver's share, and for a generated clock
# the arrival at its own source pin, which timers add to a port delay on that
# clock.
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [at_mean_arrival $name] - - - reference
  if {$reference eq ""} {
    error "$name has no reference register"
  }
  set master $name
  if {[$clock is_generated]} {
    set master [master_of [lindex [$clock sources] 0]]
  }
  set root [lindex [[sta::find_clock $master] sources] 0]
  set line [list clock $name master $master reference [get_full_name $reference]]
  foreach side {max min} label {late early} {
    lappend line $label [clock_arrival $reference $name $side] \
      port_$label [port_arrival $root $master $side]
    if {[$clock is_generated]} {
      lappend line source_$label [clock_arrival [lindex [$clock sources] 0] $name $side]
    } else {
      lappend line source_$label 0.0
    }
  }
  lappend figures $line
}

# Input slews
# The models are written with no driver on the ports, but with the slew that
# the SDC's driver gives each input here.
foreach port [get_ports -filter "direction == input" *] {
  lappend figures [list slew [get_full_name $port] [get_property [sta::get_port_pin $port] slew_max]]
}

# Interfaces at sign-off
dict for {name values} [interface_slacks] {
  lappend figures [list slack $name {*}$values]
}

# Worst input paths by interface and capture clock
# The model's setup and hold arcs are written without derates, so the chip has
# to add what the block's derates give them. That is read here from the data
# and capture clock delays of each interface's worst path into each clock.
proc path_figures {path_end} {
  set start [get_property [lindex [get_property $path_end points] 0] arrival]
  return [list [sta::time_sta_ui [$path_end slack]] \
    [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]] \
    [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}] \
    [sta::time_sta_ui [$path_end target_clk_delay]]]
}
foreach {name direction pattern} $interfaces {
  if {$direction ne "input"} {
    continue
  }
  set ports [get_ports -filter "direction == input" $pattern]
  foreach clock [all_clocks] {
    set line [list input $name [get_name $clock]]
    foreach side {max min} label {setup hold} {
      set path_ends [find_timing_paths -from $ports -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] && [[lindex $path_ends 0] is_check]} {
        lappend line $label [path_figures [lindex $path_ends 0]]
      }
    }
    if {[llength $line] > 3} {
      lappend figures $line
    }
  }
}

# SRAM outputs at the ports
# The SRAM's own delays carry twice the cells' derate, and the count of ports
# that they reach tells whether any arc of the model holds one.
set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] -filter "direction == output"]
set sram_ports 0
if {[llength $sram_outputs]} {
  set sram_ports [llength [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
}
lappend figures [list sram [llength [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]] outputs $sram_ports]

file mkdir [file join $::env(VIEW_DIR) timing]
set path [file join $::env(VIEW_DIR) timing flat_${view_mode}_$view_corner.txt]
write_figures $path $figures
puts "Flat timing of $view_mode at $view_corner in $path"
