# Crossing balance at the slow corner

# The clk_core and clk_half trees are matched at their crossing registers by buffers
# at the root of the earlier one. This runs with the slow corner alone, because with
# both corners loaded clk_half gets the other corner's latency up to its gate.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_measure.tcl]

# One buffer between a net and some of its loads
proc insert_clock_buffer {net loads master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set input [input_net $buffer]
  set output [[net_driver_of_inst $buffer] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Root net and clk_half gate
# Earlier balance buffers on the gate's side are passed up to the mux output.
set block [ord::get_db_block]
set half_source [get_property [get_clocks clk_half] sources]
set half_gate [$block findInst [get_full_name [get_cells -of_objects $half_source]]]
set gate_clock [$half_gate findITerm CLK]
set root [$gate_clock getNet]
set half_entry $half_gate
while {[string match crossing_balance_* [[[net_driver $root] getInst] getName]]} {
  set half_entry [[net_driver $root] getInst]
  set root [input_net $half_entry]
}

set aim 30.0
set balance_buffer NULL
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst]} {
    set balance_buffer [$inst getMaster]
    break
  }
}
if {$balance_buffer eq "NULL"} {
  utl::error FLW 1016 "The clk_core root net drives no tree buffer."
}
set crossing_pins [crossing_clock_pins slow]
set crossing [crossing_means slow $crossing_pins]
set difference [dict get $crossing difference]
utl::info FLW 1014 "Crossing at slow before balance: clk_core [format %.1f [dict get $crossing clk_core]] ps, clk_half [format %.1f [dict get $crossing clk_half]] ps, difference [format %.1f $difference] ps."

# The earlier tree gets buffers at its root, one at a time, until the difference
# is within the aim or would change sign for the worse.
set direction [expr {$difference < 0 ? "half" : "core"}]
set added 0
for {set step 0} {$step < 16 && abs($difference) > $aim} {incr step} {
  if {$direction eq "half"} {
    set net [$gate_clock getNet]
    set loads [list $gate_clock]
  } else {
    set net $root
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $half_entry} {
        lappend loads $iterm
      }
    }
  }
  set index 0
  while {[$block findInst crossing_balance_$index] ne "NULL"} {
    incr index
  }
  set driver_box [[[net_driver $net] getInst] getBBox]
  set buffer [insert_clock_buffer $net $loads $balance_buffer crossing_balance_$index [list [$driver_box xMin] [$driver_box yMin]]]
  estimate_parasitics -placement
  set next [dict get [crossing_means slow $crossing_pins] difference]
  if {abs($next) >= abs($difference)} {
    remove_clock_buffer $buffer
    estimate_parasitics -placement
    break
  }
  incr added
  set difference $next
  if {($direction eq "half") != ($difference < 0)} {
    break
  }
}
utl::info FLW 1015 "Crossing at slow after $added balance buffers ([$balance_buffer getName]): difference [format %.1f $difference] ps."

