# Leakage recovery after the threshold-voltage ECO, one corner and mode a session

# Cells with setup slack move one threshold voltage up (SLVT to LVT, LVT to RVT),
# which keeps their layout, so the routed wires stay. The swap session at SS in
# func keeps LEAKAGE_MARGIN of setup slack through every cell that it swaps and
# through the drivers of its inputs. The sessions after it load the swaps in the
# other modes and corners and undo those on any path that they take below its
# margin: setup at SS in shift and func, hold at FF in both modes. The last
# session applies the list to the routed database at TT and writes it.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(LEAKAGE_CORNER)
set mode $::env(LEAKAGE_MODE)
set action $::env(LEAKAGE_ACTION)
set stage $::env(ECO_STAGE)
if {$corner eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
set ::env(CORNERS) $corner

# The mode's constraints are read after the parasitics, as in eco.tcl, so that
# at_mean_arrival picks the port budgets' reference register as sign-off does.
set mode_sdc [file join $::env(RESULTS_DIR) ${stage}_leakage_$mode.sdc]
set file [open $mode_sdc w]
puts $file "set ::clock_tree_built 1"
puts $file "source [file join [file dirname $::env(PROJECT_SDC_FILE)] $mode.sdc]"
close $file
set empty_sdc [file join $::env(RESULTS_DIR) ${stage}_leakage_empty.sdc]
close [open $empty_sdc w]
load_design $stage.odb [file tail $empty_sdc]

set block [ord::get_db_block]
set scene [lindex [sta::get_scenes] 0]
set swap_file [file join $::env(RESULTS_DIR) ${stage}_leakage_swaps.txt]
set report [open [file join $::env(REPORTS_DIR) ${stage}_leakage_${action}_${corner}_$mode.rpt] w]
set margin $::env(LEAKAGE_MARGIN)
set start_time [clock seconds]

proc note {id text} {
  utl::info FLW $id $text
  puts $::report $text
  flush $::report
}

proc fail {id text} {
  puts $::report "FAIL: $text"
  close $::report
  utl::error FLW $id $text
}

# Counts and areas by threshold voltage
# Fill, tap and decap cells and the SRAMs do not count, as in the stage figures.
proc vt_shares {label} {
  set counts [dict create SL 0 L 0 R 0]
  set areas [dict create SL 0.0 L 0.0 R 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match *DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      fail 1109 "Cell [$inst getName] of $name has no threshold voltage in its name."
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt]
      + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set area [tcl::mathop::+ {*}[dict values $areas]]
  set line [format "%-7s Vt shares of %d cells, %.1f um2:" $label $cells $area]
  foreach {vt title} {SL SLVT L LVT R RVT} {
    append line [format "  %s %d (%.1f%%) %.1f um2 (%.1f%%)" $title [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] \
      [expr {100.0 * [dict get $areas $vt] / $area}]]
  }
  note 1100 $line
}

# Leakage with no activity, which Liberty's leakage does not need
proc leakage {label} {
  set power [sta::design_power $::scene]
  note 1101 [format "%-7s leakage at %s: %.4f mW (sequential %.4f, combinational %.4f, clock %.4f, macro %.4f)" \
    $label $::corner [expr {[lindex $power 2] * 1e3}] [expr {[lindex $power 6] * 1e3}] \
    [expr {[lindex $power 10] * 1e3}] [expr {[lindex $power 14] * 1e3}] [expr {[lindex $power 18] * 1e3}]]
}

proc worst_slacks {label} {
  note 1102 [format "%-7s %s %s: setup %.1f ps (%d endpoints failing), hold %.1f ps (%d endpoints failing)" \
    $label $::corner $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

proc read_swaps {} {
  set swaps {}
  if {![file exists $::swap_file]} {
    fail 1103 "$::swap_file is missing: the swap session runs first."
  }
  set file [open $::swap_file]
  while {[gets $file line] >= 0} {
    lassign $line name master
    lappend swaps $name $master
  }
  close $file
  return $swaps
}

proc write_swaps {} {
  set file [open $::swap_file w]
  dict for {name master} $::swapped {
    puts $file "$name $master"
  }
  close $file
}

# Applied swaps, with the master that each cell had before
proc apply_swaps {} {
  set ::swapped [dict create]
  set ::original [dict create]
  foreach {name master} [read_swaps] {
    set cell [get_cells -quiet $name]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[llength $cell] == 0 || $lib_cell eq ""} {
      fail 1104 "The swap of $name to $master does not match the design."
    }
    dict set ::original $name [get_property $cell ref_name]
    replace_cell $cell $lib_cell
    dict set ::swapped $name $master
  }
  return [dict size $::swapped]
}

if {$action eq "apply"} {
  vt_shares before
  leakage before
  note 1105 "[apply_swaps] swaps applied from [file tail $swap_file]."
  vt_shares after
  leakage after
  orfs_write_db $::env(RESULTS_DIR)/$stage.odb
  close $report
  exit
}

# Parasitics reach the timer only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) ${stage}_leakage_$corner.spef]
write_spef $spef
read_spef $spef
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# As in eco.tcl, only the scan flops' SE pins are held in shift, so that the
# clock passes the ICGs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
}

proc slack_key {side} {
  return [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

# Worst slack of any path through a cell, inputs and outputs alike
proc cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cell's input capacitance loads the drivers of its input nets, so every path
# through those drivers is checked too.
proc driver_slack {cell} {
  set worst 1e9
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc worst_load_slew {cell} {
  set worst 0.0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Cells that set clock arrival: tree buffers and inverters, clock gates and muxes,
# and every other cell on a net of the clock network, whose input capacitance
# loads the tree. The timer's clock nets end at the clock gates in func, so the
# tree is also traced back from every register's clock pin, through the clock
# pin of each gate.
proc clock_cells {} {
  set cells [dict create]
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    lappend nets $net
  }
  foreach pin [all_registers -clock_pins] {
    lappend nets [[sta::sta_to_db_pin $pin] getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The database escapes the brackets of bus indices, the timer does not.
      dict set cells [string map {\\ {}} [$inst getName]] 1
      if {![$iterm isOutputSignal] || [$inst isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master] || [string match DHL* $master]
          || [string match DLL* $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || ([string match ICG* $master] && [[$input getMTerm] getName] ne "CLK")} {
          continue
        }
        lappend nets [$input getNet]
      }
    }
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# Next slower threshold voltage of the same cell, with the same footprint
proc slower_vt {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> base vt]} {
    return {}
  }
  set name $base[dict get {SL L L R} $vt]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set master [[ord::get_db] findMaster $name]
  set current [[sta::sta_to_db_inst $cell] getMaster]
  if {$lib_cell eq "" || $master eq "NULL" || [$master getWidth] != [$current getWidth]
      || [$master getHeight] != [$current getHeight]} {
    return {}
  }
  return $lib_cell
}

# Endpoints under a limit, with their slacks
proc endpoint_slacks {side limit {from {}}} {
  set slacks [dict create]
  set options [list -path_delay $side -slack_max $limit -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$from ne {}} {
    lappend options -from $from
  }
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# Swapped cells that act on the worst path to an endpoint: the cells along the
# path, the loads on its nets, and those on the endpoint cell's clock and data nets
proc path_swaps {endpoint side} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  set names {}
  set pins [lmap point [lreverse [get_property $path points]] {get_property $point pin}]
  if {![get_property $endpoint is_port]} {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction == input"]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend names [get_full_name [get_cells -of_objects $pin]]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend names [get_full_name [get_cells -of_objects $load]]
    }
  }
  set found {}
  foreach name $names {
    if {[dict exists $::swapped $name] && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# Swaps back, one at a time from the endpoint, until each endpoint is again at
# its limit or at least at its slack without the swaps
proc undo_failing {side before after limit} {
  set undone 0
  dict for {endpoint slack} $after {
    set floor $limit
    if {[dict exists $before $endpoint]} {
      set floor [expr {min($limit, [dict get $before $endpoint])}]
    }
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 0} {
      set pin [get_ports $endpoint]
    }
    while {[get_property $pin [slack_key $side]] < $floor - 0.05} {
      set names [path_swaps $pin $side]
      # An endpoint can also move with swaps off its worst path, so the swaps
      # in its fan-in cone are tried next.
      if {![llength $names]} {
        foreach cell [get_fanin -to $pin -flat -only_cells] {
          if {[dict exists $::swapped [get_full_name $cell]]} {
            lappend names [get_full_name $cell]
          }
        }
      }
      if {![llength $names]} {
        report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {input_pin slew cap}
        fail 1106 [format "%s misses its %s limit of %.1f ps at %.1f ps with no swap left on its path." \
          $endpoint $side $floor [get_property $pin [slack_key $side]]]
      }
      set name [lindex $names 0]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::original $name]] 0]
      dict unset ::swapped $name
      incr undone
      note 1107 [format "Swap of %s undone for %s, %s slack %.1f ps (%.1f ps before the swaps) now %.1f ps." \
        $name $endpoint $side $slack [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : $limit}] \
        [get_property $pin [slack_key $side]]]
    }
  }
  return $undone
}

# Setup and hold checks of the other sessions
if {$action in {setup hold}} {
  set side [expr {$action eq "setup" ? "max" : "min"}]
  set limit [expr {$action eq "setup" ? $margin : $::env(ECO_HOLD_MARGIN)}]
  # In shift the paths from the inputs keep the ECO's larger hold margin.
  set port_limit [expr {$limit + $::env(SHIFT_PORT_HOLD_MARGIN)}]
  set check_ports [expr {$action eq "hold" && $mode eq "shift"}]
  worst_slacks before
  if {$corner eq "slow"} {
    leakage before
  }
  set before [endpoint_slacks $side $limit]
  if {$check_ports} {
    set port_before [endpoint_slacks $side $port_limit [all_inputs]]
  }
  set count [apply_swaps]
  set after [endpoint_slacks $side $limit]
  set undone [undo_failing $side $before $after $limit]
  if {$check_ports} {
    incr undone [undo_failing $side $port_before [endpoint_slacks $side $port_limit [all_inputs]] $port_limit]
  }
  if {$undone} {
    write_swaps
  }
  note 1108 "$action at $corner in $mode: $count swaps checked, $undone undone, [dict size $swapped] kept."
  worst_slacks after
  if {$corner eq "slow"} {
    leakage after
  }
  note 1110 "Run time [expr {[clock seconds] - $start_time}] s."
  close $report
  exit
}

if {$action ne "swap"} {
  fail 1111 "LEAKAGE_ACTION is $action, not swap, setup, hold or apply."
}

# Swap session at SS in func
vt_shares before
leakage before
worst_slacks before
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_before [llength [regexp -all -inline VIOLATED [sta::redirect_string_end]]]
set under_before [endpoint_slacks max $margin]

# Slew at the loads of a swapped cell stays SLEW_MARGIN inside Liberty's limit.
set slew_limit [expr {[sta::max_slew_check_limit] * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
if {$slew_limit <= 0 || $slew_limit > 1e6} {
  fail 1112 "No slew limit was found in the loaded libraries."
}

# Candidates with their slack
# Registers stay as they are. Their clock pin capacitance differs by about 3%
# from one threshold voltage to the next (SDFHx1 at SS: 0.476, 0.462 and
# 0.448 fF), so a swap would move the clock arrival of every register on its
# leaf, and with it the reference register of the port budgets.
set excluded [clock_cells]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set candidates {}
set skipped [dict create clock 0 register 0 dont_touch 0 no_step 0 slack 0]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    dict incr skipped register
    continue
  }
  if {[dict exists $excluded $name]} {
    dict incr skipped clock
    continue
  }
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  if {[slower_vt $cell] eq {}} {
    dict incr skipped no_step
    continue
  }
  set slack [cell_slack $cell]
  if {$slack < $margin} {
    dict incr skipped slack
    continue
  }
  lappend candidates [list $name $slack]
}
note 1113 "[llength $candidates] candidates; left out: [dict get $skipped register] registers,\
 [dict get $skipped clock] other clock cells, [dict get $skipped dont_touch] dont_touch, [dict get $skipped no_step] already RVT or without a slower twin,\
 [dict get $skipped slack] under the margin of $margin ps."

# Leakage gain of each candidate
# The power cache is rebuilt after every swap, which takes about 12 s here, so the
# share of leakage that each step saves is measured once for all masters: one
# cell of each master moves up a step at a time, and all are read together.
proc leakages {names} {
  set values {}
  foreach name $names {
    lappend values [lindex [sta::instance_power [get_cells $name] $::scene] 2]
  }
  return $values
}

set samples [dict create]
foreach candidate $candidates {
  set name [lindex $candidate 0]
  set master [get_property [get_cells $name] ref_name]
  if {![dict exists $samples $master]} {
    dict set samples $master $name
  }
}
set saving [dict create]
set moved [dict create]
set active [dict values $samples]
set powers [leakages $active]
while {[llength $active]} {
  set stepped {}
  set before {}
  foreach name $active power $powers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set slower [slower_vt $cell]
    if {$slower eq {} || [dict exists $saving $master]} {
      continue
    }
    if {![dict exists $moved $name]} {
      dict set moved $name [lindex [get_lib_cells */$master] 0]
    }
    replace_cell $cell $slower
    lappend stepped $name
    lappend before [list $master $power]
  }
  set powers [leakages $stepped]
  foreach name $stepped entry $before power $powers {
    lassign $entry master old
    dict set saving $master [expr {$old > 0 ? 1.0 - $power / $old : 0.0}]
  }
  set active $stepped
}
dict for {name master} $moved {
  replace_cell [get_cells $name] $master
}

set ordered {}
foreach candidate $candidates power [leakages [lmap candidate $candidates {lindex $candidate 0}]] {
  lassign $candidate name slack
  set master [get_property [get_cells $name] ref_name]
  lappend ordered [list $name $slack [expr {$power * [dict get $saving $master]}] $power]
}
set candidates $ordered

# Most slack first, in bands of 10 ps, and within a band most leakage saved first
proc candidate_order {a b} {
  set band_a [expr {int(floor([lindex $a 1] / 10.0))}]
  set band_b [expr {int(floor([lindex $b 1] / 10.0))}]
  if {$band_a != $band_b} {
    return [expr {$band_a > $band_b ? -1 : 1}]
  }
  return [expr {[lindex $a 2] > [lindex $b 2] ? -1 : ([lindex $a 2] < [lindex $b 2] ? 1 : 0)}]
}

# Each swap is timed at once and undone if a path through the cell or through a
# driver of its inputs falls under the margin. A cell that reaches LVT is tried
# once more for RVT in a second pass.
set swapped [dict create]
set original [dict create]
set rejected 0
set saved 0.0
set queue [lsort -command candidate_order $candidates]
for {set pass 1} {$pass <= 2} {incr pass} {
  set next {}
  set tried 0
  foreach candidate $queue {
    lassign $candidate name slack estimate power
    set cell [get_cells $name]
    set current [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    set slower [slower_vt $cell]
    if {$slower eq {} || [cell_slack $cell] < $margin} {
      continue
    }
    replace_cell $cell $slower
    incr tried
    if {[cell_slack $cell] < $margin || [driver_slack $cell] < $margin || [worst_load_slew $cell] > $slew_limit} {
      replace_cell $cell $current
      incr rejected
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name [get_name $current]
    }
    dict set swapped $name [get_name $slower]
    set saved [expr {$saved + $estimate}]
    set master [get_name $slower]
    if {[slower_vt $cell] ne {} && [dict exists $saving $master]} {
      set power [expr {$power - $estimate}]
      lappend next [list $name [cell_slack $cell] [expr {$power * [dict get $saving $master]}] $power]
    }
    if {$tried % 5000 == 0} {
      note 1114 [format "Pass %d: %d tried, %d swapped, %.4f mW estimated saving, %d s." $pass $tried \
        [dict size $swapped] [expr {$saved * 1e3}] [expr {[clock seconds] - $start_time}]]
    }
  }
  note 1115 [format "Pass %d: %d tried, %d cells swapped in all, %d swaps undone, %.4f mW estimated saving, %d s." $pass $tried \
    [dict size $swapped] $rejected [expr {$saved * 1e3}] [expr {[clock seconds] - $start_time}]]
  set queue [lsort -command candidate_order $next]
}

# Every endpoint under the margin must have been there before, with no less
# slack. The checks above look only at paths through each swapped cell and its
# neighbours at the time of its swap, so any other endpoint that fell under the
# margin has the swaps on its path undone here. Every delay is found again
# first, so that this check does not rest on incremental timing.
sta::delays_invalid
set undone [undo_failing max $under_before [endpoint_slacks max $margin] $margin]
incr rejected $undone
write_swaps
set under [endpoint_slacks max $margin]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_after [llength [regexp -all -inline VIOLATED [sta::redirect_string_end]]]
if {$electrical_after > $electrical_before} {
  fail 1116 "The swaps raised slew and capacitance violations from $electrical_before to $electrical_after."
}

set from_lvt 0
set from_slvt 0
dict for {name master} $swapped {
  if {[string match *_SL [dict get $original $name]]} {
    incr from_slvt
  } else {
    incr from_lvt
  }
}
note 1117 "[dict size $swapped] cells swapped: $from_slvt from SLVT, $from_lvt from LVT; $undone undone\
 after the passes; [dict size $under] endpoints under $margin ps of setup slack, none of them worse than before."
vt_shares after
leakage after
worst_slacks after
note 1110 "Run time [expr {[clock seconds] - $start_time}] s."
close $report
