# Hand-off timing models against each other, in OpenSTA

# Arcs of a model written by write_timing_model, as a dict from
# {pin related_pin timing_type table} to the table's values.
proc model_arcs {path} {
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set arcs [list $pin $related $type $table] [split [string map {" " ""} $values] ,]
      set table ""
    }
  }
  close $file
  return $arcs
}

set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set failures 0
set corners {slow typical fast}

# Ports without arcs
# Constant ports in each mode, and clocks that the mode does not use, have none.
set no_arcs(func) {scan_clk test_mode scan_en VDD VSS}
set no_arcs(shift) {clk_core clk_nbr test_mode scan_en VDD VSS}

# Models load
foreach corner $corners {
  set library island_cwb_${mode}_$corner
  set path [file join $view_dir $library.lib]
  if {[catch {read_liberty $path} message]} {
    puts "FAIL $path does not load: $message"
    incr failures
    continue
  }
  if {[llength [get_lib_cells -quiet $library/island_cwb]] != 1} {
    puts "FAIL $path has no cell island_cwb"
    incr failures
    continue
  }
  set arcs($corner) [model_arcs $path]
}
if {![info exists arcs(slow)] || ![info exists arcs(fast)]} {
  puts "views check $mode: $failures failures"
  exit 1
}

# Every port timed
foreach corner $corners {
  if {![info exists arcs($corner)]} {
    continue
  }
  set timed {}
  dict for {key values} $arcs($corner) {
    dict set timed [lindex $key 0] 1
    dict set timed [lindex $key 1] 1
  }
  set cell [[get_libs island_cwb_${mode}_$corner] find_liberty_cell island_cwb]
  set port_iterator [$cell liberty_port_iterator]
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    if {[$port name] in $no_arcs($mode)} {
      continue
    }
    set bits [$port name]
    if {[$port is_bus]} {
      set bits {}
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} {
        lappend bits [[$member_iterator next] name]
      }
      $member_iterator finish
    }
    set missing 0
    foreach bit $bits {
      if {![dict exists $timed $bit]} {
        incr missing
      }
    }
    if {$missing} {
      puts "FAIL $mode $corner: $missing of [llength $bits] bits of [$port name] have no timing arc"
      incr failures
    }
  }
  $port_iterator finish
}

# Clock to output and clock insertion
# Each falls from slow through typical to fast at every load.
set compared 0
set ordered 0
dict for {key slow_values} $arcs(slow) {
  if {[lindex $key 2] ni {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
    continue
  }
  incr compared
  set tables {}
  foreach corner $corners {
    if {![info exists arcs($corner)] || ![dict exists $arcs($corner) $key]} {
      puts "FAIL $mode $corner model lacks $key"
      incr failures
      set tables {}
      break
    }
    lappend tables [dict get $arcs($corner) $key]
  }
  if {![llength $tables]} {
    continue
  }
  lassign $tables slow_values typical_values fast_values
  set falling [expr {[llength $fast_values] == [llength $slow_values] && [llength $typical_values] == [llength $slow_values]}]
  foreach slow_value $slow_values typical_value $typical_values fast_value $fast_values {
    if {$slow_value eq "" || $typical_value eq "" || $fast_value eq "" || $typical_value >= $slow_value || $fast_value >= $typical_value} {
      set falling 0
    }
  }
  if {$falling} {
    incr ordered
  } else {
    puts "FAIL $mode $key slow $slow_values typical $typical_values fast $fast_values"
    incr failures
  }
}
puts "$mode: $ordered of $compared clock-to-output and insertion arcs fall from slow through typical to fast"
if {$compared == 0} {
  puts "FAIL $mode has no clock-to-output arc"
  incr failures
}

# Setup and hold
# An input's setup and hold arcs each move either way between corners,
# because the short, wire-heavy input paths speed up less than the clock
# tree. Their sum, the window in which the input must be stable, shrinks.
set compared 0
set windows 0
set setup_smaller 0
set hold_smaller 0
dict for {key slow_setup} $arcs(slow) {
  lassign $key pin related type table
  if {$type ne "setup_rising"} {
    continue
  }
  set hold_key [list $pin $related hold_rising $table]
  if {![dict exists $arcs(slow) $hold_key]} {
    continue
  }
  incr compared
  if {![dict exists $arcs(fast) $key] || ![dict exists $arcs(fast) $hold_key]} {
    puts "FAIL $mode fast model lacks the setup or hold arc of $key"
    incr failures
    continue
  }
  set slow_hold [lindex [dict get $arcs(slow) $hold_key] 0]
  set fast_setup [lindex [dict get $arcs(fast) $key] 0]
  set fast_hold [lindex [dict get $arcs(fast) $hold_key] 0]
  if {$fast_setup + $fast_hold < $slow_setup + $slow_hold} {
    incr windows
  } else {
    puts "FAIL $mode $key setup and hold window [format %.1f [expr {$fast_setup + $fast_hold}]] ps at fast, [format %.1f [expr {$slow_setup + $slow_hold}]] ps at slow"
    incr failures
  }
  if {abs($fast_setup) < abs($slow_setup)} {
    incr setup_smaller
  }
  if {abs($fast_hold) < abs($slow_hold)} {
    incr hold_smaller
  }
}
puts "$mode: $windows of $compared setup and hold windows are narrower at fast than at slow"
puts "$mode: $setup_smaller setup and $hold_smaller hold arcs of $compared are smaller in magnitude at fast"
if {$compared == 0} {
  puts "FAIL $mode has no setup and hold arc"
  incr failures
}

# Sample arcs
puts [format "%-16s %-10s %-16s %-16s %9s %9s %9s" port clock arc table slow typical fast]
foreach {pin type} {n_update_ready rising_edge s_write_valid rising_edge e_dfi_out[0] rising_edge \
                    n_update_valid setup_rising n_update_valid hold_rising s_fill_valid setup_rising \
                    s_fill_valid hold_rising w_dfi_in[0] hold_rising scan_out[0] rising_edge} {
  dict for {key values} $arcs(slow) {
    if {[lindex $key 0] ne $pin || [lindex $key 2] ne $type} {
      continue
    }
    set row [list $pin [lindex $key 1] $type [lindex $key 3]]
    foreach corner $corners {
      if {[info exists arcs($corner)] && [dict exists $arcs($corner) $key]} {
        lappend row [format %.1f [lindex [dict get $arcs($corner) $key] 0]]
      } else {
        lappend row -
      }
    }
    puts [format "%-16s %-10s %-16s %-16s %9s %9s %9s" {*}$row]
  }
}

if {$failures} {
  puts "views check $mode: $failures failures"
  exit 1
}
puts "views check $mode: passed"
