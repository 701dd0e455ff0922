# Clock tree completion and setup repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_nets.tcl]

# Tree buffers that drive nothing, from a net up towards the root
proc remove_unloaded_buffers {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set upper [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upper eq "NULL"} {
      break
    }
    set net $upper
  }
  return $removed
}

set root [$block findNet $::clock_root_net]
set root_driver [net_driver $root]
if {$root_driver eq "NULL" || [is_buffer [$root_driver getInst]]} {
  utl::error FLW 1010 "The clk_core root net $::clock_root_net is not driven by the clock mux after the tree."
}

# clk_half gate back at the root
# The tree builder hangs the gate on a clk_core leaf, which would put the whole
# clk_core insertion ahead of clk_half. It goes back beside the mux, so that the
# clk_half tree is a sibling of the clk_core tree.
set half_source [get_property [get_clocks clk_half] sources]
set half_gate [$block findInst [get_full_name [get_cells -of_objects $half_source]]]
set gate_clock [$half_gate findITerm CLK]
set leaf [$gate_clock getNet]
if {$leaf ne $root} {
  set leaf_name [$leaf getName]
  $gate_clock disconnect
  $gate_clock connect $root
  set removed [remove_unloaded_buffers $leaf]
  utl::info FLW 1011 "Moved [$half_gate getName] from $leaf_name to the root and removed $removed idle tree buffers."
}

# Ungated clk_core leaf nets
# A leaf net feeds register clock pins and reaches the root through buffers only.
set leaf_nets {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaf_nets [$net getName]]} {
    continue
  }
  set upper $net
  set ungated 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$upper eq $root} {
      set ungated 1
      break
    }
    set driver [net_driver $upper]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set upper [input_net [$driver getInst]]
    if {$upper eq "NULL"} {
      break
    }
  }
  if {$ungated && $net ne $root} {
    set box [[[net_driver $net] getInst] getBBox]
    dict set leaf_nets [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[dict size $leaf_nets] == 0} {
  utl::error FLW 1012 "No ungated clk_core leaf net was found."
}

# SRAM clock buffers
# Each SRAM's two clock pins take 25 fF each. Hung straight on a leaf net, they
# slowed that leaf's edge to 80 ps at the far registers. Each SRAM gets a buffer of
# its own beside its pins, fed from the net that feeds the nearest leaf buffer, so
# it is clocked at the depth of the registers.
set sram_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set srams [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}
set count 0
dict for {inst_name pin_names} $srams {
  set inst [$block findInst $inst_name]
  set iterms {}
  set x 0
  set y 0
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best {}
  set best_distance {}
  dict for {name location} $leaf_nets {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set feed [input_net [[net_driver [$block findNet $best]] getInst]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  set output [odb::dbNet_create $block clknet_sram_$count]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $iterms {
    $iterm connect $output
  }
  # Beside the pins, outside the SRAM and its halo
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 1.5]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set place_x [expr {[$box xMin] - $halo - [$sram_buffer getWidth]}]
  } else {
    set place_x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $place_x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1013 "$inst_name clocked by clkbuf_sram_$count, fed from [$feed getName] beside $best."
  incr count
}
global_connect

# Constraints with the built tree
# The port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

# Setup repair
# Hold is repaired afterwards, one corner a session (hold_repair.tcl). With both
# corners loaded, OpenSTA gives clk_half the other corner's latency up to its gate,
# and a hold repair here stopped at the buffer limit after 9,483 buffers.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage 4_cts
