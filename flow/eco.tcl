# Threshold-voltage ECO on the filled database, one corner and mode a session

# The kit's three threshold voltages share one layout for each cell, so swapping
# them moves no cell and no wire. Hold sessions slow down cells on paths that miss
# hold, the setup session speeds up cells on paths that miss setup. Each session
# loads one corner and one sign-off mode and extracts its own parasitics. A swap is
# allowed only where the other check has room, by the slack files that earlier
# sessions wrote: setup at SS in func for hold swaps, and the least hold slack of
# the hold sessions for setup swaps.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set action $::env(ECO_ACTION)
set stage $::env(ECO_STAGE)
set ::env(CORNERS) $corner

# The sign-off mode's constraints, with the built tree. at_mean_arrival picks the
# reference register of the port budgets when the SDC is read, so the SDC is read
# only once the extracted parasitics are in, as sign-off reads it. Read before
# them, it picked another register in shift on the third full pass, and the worst
# input path read 13.2 ps of hold slack at FF against sign-off's 4.6 ps.
set mode_sdc [file join $::env(RESULTS_DIR) ${stage}_eco_$mode.sdc]
set file [open $mode_sdc w]
puts $file "set ::clock_tree_built 1"
puts $file "source [file join [file dirname $::env(PROJECT_SDC_FILE)] $mode.sdc]"
close $file
set empty_sdc [file join $::env(RESULTS_DIR) ${stage}_eco_empty.sdc]
close [open $empty_sdc w]
load_design $stage.odb [file tail $empty_sdc]

# Swaps of the earlier sessions
# Extraction drops the router's patches from the database, so no session that
# extracts writes it. Each one adds its swaps to a list, and the last session
# applies the whole list to the routed database and writes it.
set swap_file [file join $::env(RESULTS_DIR) ${stage}_eco_swaps.txt]
if {$action eq "record"} {
  close [open $swap_file w]
}
set applied 0
set file [open $swap_file]
while {[gets $file line] >= 0} {
  lassign $line name master
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  incr applied
}
close $file
if {$action eq "apply"} {
  utl::info FLW 1047 "$applied swaps applied."
  orfs_write_db $::env(RESULTS_DIR)/$stage.odb
  exit
}

# Parasitics reach the timer only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) ${stage}_eco_$corner.spef]
write_spef $spef
read_spef $spef
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would
# leave every gated register untimed in shift. Only the scan flops' SE pins are
# held there, so that the clock passes the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
# Paths from the inputs in shift keep more margin (SHIFT_PORT_HOLD_MARGIN), since
# they had the least hold slack at FF on the third full pass.
set port_hold_margin [expr {$hold_margin + $::env(SHIFT_PORT_HOLD_MARGIN)}]
set setup_room $::env(ECO_SETUP_ROOM)
set slack_folder $::env(RESULTS_DIR)

proc eco_slack {label} {
  utl::info FLW 1040 [format "%s %s %s: setup %.1f ps (%d endpoints failing), hold %.1f ps (%d endpoints failing)" \
    $label $::corner $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# Same cell in the next threshold voltage
proc next_vt {cell slower} {
  set order [expr {$slower ? {SL L R} : {R L SL}}]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> base vt]} {
    return {}
  }
  set index [lsearch $order $vt]
  if {$index == [llength $order] - 1} {
    return {}
  }
  set found [get_lib_cells -quiet */$base[lindex $order [expr {$index + 1}]]]
  if {[llength $found] == 0} {
    return {}
  }
  return [lindex $found 0]
}

# Cells on the worst path to an endpoint, endpoint first
proc path_cells {endpoint side} {
  set paths [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  foreach point [lreverse [get_property [lindex $paths 0] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

proc worst_output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_endpoints {side limit} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_property $path endpoint]
  }
  return $endpoints
}

proc failing_port_endpoints {limit} {
  set endpoints {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_property $path endpoint]
  }
  return $endpoints
}

proc slack_of {endpoint side} {
  return [get_property $endpoint [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
}

proc read_slacks {names} {
  set slacks [dict create]
  foreach name $names {
    set path [file join $::slack_folder $name]
    if {![file exists $path]} {
      utl::error FLW 1046 "The ECO needs $path from an earlier session."
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      lassign $line cell slack
      if {![dict exists $slacks $cell] || $slack < [dict get $slacks $cell]} {
        dict set slacks $cell $slack
      }
    }
    close $file
  }
  return $slacks
}

proc write_slacks {name side} {
  set file [open [file join $::slack_folder $name] w]
  foreach cell [get_cells *] {
    set slack [worst_output_slack $cell $side]
    if {$slack < 1e9} {
      puts $file "[get_full_name $cell] $slack"
    }
  }
  close $file
}

proc swap {cell master} {
  replace_cell $cell $master
  set file [open $::swap_file a]
  puts $file "[get_full_name $cell] [get_name $master]"
  close $file
}

# Swap cells on the worst path until the endpoint passes or no cell is left
proc mend {endpoint side limit slower allowed} {
  set tried {}
  while {[slack_of $endpoint $side] < $limit} {
    set swapped 0
    foreach cell [path_cells $endpoint $side] {
      set name [get_full_name $cell]
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      set other [next_vt [get_property $cell ref_name] $slower]
      if {$other eq {} || ![{*}$allowed $cell $name]} {
        continue
      }
      swap $cell $other
      incr ::swaps
      set swapped 1
      break
    }
    if {!$swapped} {
      incr ::left
      utl::warn FLW 1043 [format "No cell left to swap for %s, %s slack %.1f ps." [get_full_name $endpoint] \
        $side [slack_of $endpoint $side]]
      return
    }
  }
}

# Drivers of nets over Liberty's slew limit, in the next faster threshold voltage
proc mend_slew {allowed} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {$name ni $drivers} {
        lappend drivers $name
      }
    }
  }
  foreach name $drivers {
    set cell [get_cells $name]
    set faster [next_vt [get_property $cell ref_name] 0]
    if {$faster eq {} || ![{*}$allowed $cell $name]} {
      incr ::left
      utl::warn FLW 1048 "The driver $name of a net over the slew limit can't be swapped."
      continue
    }
    swap $cell $faster
    incr ::swaps
  }
}

# A slew swap at FF keeps hold where it is mended
proc hold_here {cell name} {
  return [expr {[worst_output_slack $cell min] >= $::hold_margin + 20}]
}

# A hold swap needs room for setup at SS in func, and here when this is that session
proc setup_room {cell name} {
  if {![dict exists $::setup_slacks $name] || [dict get $::setup_slacks $name] < $::setup_room} {
    return 0
  }
  if {$::corner eq "slow" && $::mode eq "func"} {
    return [expr {[worst_output_slack $cell max] >= $::setup_room}]
  }
  return 1
}

proc setup_here {cell name} {
  return [expr {[worst_output_slack $cell max] >= $::setup_room}]
}

# A setup swap needs room for hold in every hold session
proc hold_room {cell name} {
  return [expr {[dict exists $::hold_slacks $name] && [dict get $::hold_slacks $name] >= $::hold_margin + 20}]
}

eco_slack "before the ECO"
set swaps 0
set left 0
set hold_files {6_1_fill_eco_fast_func_min.txt 6_1_fill_eco_fast_shift_min.txt 6_1_fill_eco_slow_shift_min.txt}

if {$action eq "record"} {
  write_slacks ${stage}_eco_${corner}_${mode}_max.txt max
} elseif {$action eq "hold"} {
  set setup_slacks [read_slacks [list ${stage}_eco_slow_func_max.txt]]
  if {$mode eq "func"} {
    mend_slew hold_here
  }
  foreach endpoint [failing_endpoints min $hold_margin] {
    mend $endpoint min $hold_margin 1 setup_room
  }
  if {$mode eq "shift"} {
    foreach endpoint [failing_port_endpoints $port_hold_margin] {
      mend $endpoint min $port_hold_margin 1 setup_room
    }
  }
  write_slacks ${stage}_eco_${corner}_${mode}_min.txt min
} else {
  set hold_slacks [read_slacks [string map [list 6_1_fill $stage] $hold_files]]
  mend_slew hold_room
  # On the fourth full pass, one round left three endpoints at -0.1 ps,
  # since a swap changes the input capacitance that other paths drive.
  set setup_margin $::env(ECO_SETUP_MARGIN)
  for {set round 0} {$round < 3} {incr round} {
    set failing [failing_endpoints max $setup_margin]
    if {![llength $failing]} {
      break
    }
    set left 0
    foreach endpoint $failing {
      mend $endpoint max $setup_margin 0 hold_room
    }
  }
  # Hold at SS in func last, where setup is read in the same session
  foreach endpoint [failing_endpoints min $hold_margin] {
    mend $endpoint min $hold_margin 1 setup_here
  }
  write_slacks ${stage}_eco_${corner}_${mode}_max.txt max
}

utl::info FLW 1045 "$action at $corner in $mode: $swaps cells swapped, $left endpoints left failing."
eco_slack "after the ECO"
