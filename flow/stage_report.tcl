# Stage figures for the run records

source [file join [file dirname [info script]] clock_measure.tcl]

proc report_stage {stage} {
  set block [ord::get_db_block]
  set file [open [file join $::env(REPORTS_DIR) ${stage}_figures.rpt] w]

  # Slack by corner
  foreach name [sta::get_scenes] {
    set corner [sta::find_scene $name]
    set line [format "%-6s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  hold tns %10.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    puts $file $line
    utl::info FLW 1020 "$stage $line"
  }

  # Cells
  # Fill, tap and decap cells do not count. Hold buffers are the repair's hold* instances.
  set cells 0
  set cell_area 0.0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match *DECAP* [$master getName]] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set line [format "cells %d  cell area %.1f um2  utilization %.1f%%  hold buffers %d (%.1f um2, %.2f%% of cell area)  SLVT %d (%.1f%% of cells)" \
    $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]
  puts $file $line
  utl::info FLW 1021 "$stage $line"

  # Clocks at the first corner
  # With both corners loaded, the fast corner's clk_half figures are not reliable,
  # so only the first one is reported.
  set corner [lindex [sta::get_scenes] 0]
  set domains [domain_latencies $corner]
  foreach clock {clk_core clk_half clk_nbr} {
    if {[dict exists $domains $clock]} {
      lassign [dict get $domains $clock] count mean low high skew
      set line [format "%s %-8s sinks %5d  insertion mean %.1f max %.1f ps  skew %.1f ps" $corner $clock $count $mean $high $skew]
      puts $file $line
      utl::info FLW 1022 "$stage $line"
    }
  }
  # Clock pin slew
  # Sign-off holds every register clock pin to 60 ps at the typical corner.
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [sta::get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr over
    }
  }
  set line [format "%s clock pin slew max %.1f ps at %s, %d pins over 60 ps" $corner $worst_slew $worst_pin $over]
  puts $file $line
  utl::info FLW 1024 "$stage $line"

  # Slew: the worst slack against Liberty's limit; repair aims SLEW_MARGIN inside it
  if {[sta::max_slew_check_limit] < 1e30} {
    # Both come in the SDC's time unit (ps).
    set line [format "%s slew worst slack %.1f ps of a %.1f ps limit; %d pins over their limit" $corner \
      [sta::max_slew_check_slack] [sta::max_slew_check_limit] [sta::max_slew_violation_count]]
  } else {
    set line "$corner slew: no pin has a slew limit"
  }
  puts $file $line
  utl::info FLW 1025 "$stage $line"

  # Crossing pairs
  # The crossing exists only in func, where clk_core and clk_half are defined.
  if {[llength [get_clocks -quiet clk_half]] && [llength [get_clocks -quiet clk_core]]} {
    set start [clock milliseconds]
    set crossing [crossing_pairs $corner]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set line [format "%s crossing worst pair %+.1f ps (capture less launch) from %s to %s, %d pairs (%d from clk_core, %d from clk_half)" \
      $corner [dict get $crossing worst] [dict get $crossing launch] [dict get $crossing capture] [dict get $crossing count] \
      [dict get $crossing clk_core] [dict get $crossing clk_half]]
    set means [crossing_means $corner]
    utl::info FLW 1026 [format "%s crossing pairs measured in %.1f s, mean clk_half less mean clk_core %.1f ps (%d and %d registers)" \
      $stage $seconds [dict get $means difference] [dict get $means clk_half_count] [dict get $means clk_core_count]]
  } else {
    set line "$corner crossing not reported: this mode has no clk_core and clk_half"
  }
  puts $file $line
  utl::info FLW 1023 "$stage $line"
  close $file
}
