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

# SRAM clock gates
# Each SRAM's two clock pins take 25 fF each, and each is driven by the clock gate
# of its port. Release 1.2 gave each SRAM an ungated BUFx24 beside its pins, fed from
# the net that feeds the nearest leaf buffer, so that it was clocked at the depth of
# the registers. The gates now take that place: both are fed from that net and sit
# beside their pins, outside the SRAM and its halo. An ICGx2 drove its pin 34 ps
# later than the buffer at SS, which cost the SRAM reads and the macro inputs' hold
# at FF, so the SRAM gates are ICGx4.
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
if {$sram_gate_master eq "NULL"} {
  utl::error FLW 1016 "SRAM gate cell $::env(SRAM_GATE_CELL) is not in the loaded libraries."
}
set srams [dict create]
foreach entry $::sram_clock_gates {
  lassign $entry inst_name pin_name gate_name
  dict lappend srams $inst_name [list $pin_name $gate_name]
}
set count 0
dict for {inst_name gates} $srams {
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach entry $gates {
    lassign [[$inst findITerm [lindex $entry 0]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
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
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 1.5]
  foreach entry $gates {
    lassign $entry pin_name gate_name
    set gate [$block findInst $gate_name]
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $feed
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set place_x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      set place_x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $place_x $pin_y
    $gate setPlacementStatus PLACED
    utl::info FLW 1013 "$inst_name/$pin_name gated by $gate_name, fed from [$feed getName] beside $best."
    incr count
  }
}
global_connect

# Constraints with the built tree
# The port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

# Leaf buffers sized by load
# The tree builder uses BUFx24 at every level. A leaf drives about 20 register clock
# pins within 25 um, and most leaves meet the slew with a smaller buffer, which
# takes a third to a half less internal power at every edge. Each leaf takes the
# smallest size whose worst register clock pin stays within CTS_LEAF_SLEW at the
# slow corner with placement parasitics.
set leaf_sizes {}
foreach name $::env(CTS_LEAF_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1014 "Leaf buffer $name is not in the loaded libraries."
  }
  lappend leaf_sizes $master
}
set leaf_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  set sinks [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
  if {!$leaf || [llength $sinks] == 0} {
    continue
  }
  set original [$inst getMaster]
  foreach master $leaf_sizes {
    replace_cell [get_cells [$inst getName]] [$master getName]
    set worst 0.0
    foreach pin $sinks {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::env(CTS_LEAF_SLEW)} {
      break
    }
  }
  if {$worst > $::env(CTS_LEAF_SLEW)} {
    replace_cell [get_cells [$inst getName]] [$original getName]
  }
  dict incr leaf_counts [[$inst getMaster] getName]
}
dict for {name count} $leaf_counts {
  utl::info FLW 1015 "$count leaf buffers of $name."
}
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
