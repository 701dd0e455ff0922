# Functional ECO 1 on the routed database of release 1.1

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]

# Routing layers and adjustments of the frozen flow
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Edits of eco/netlist_patch.py
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# A cell that replaces a removed one starts at its place
proc eco_cell {name master {replaced ""}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1060 "No master $master for $name."
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$replaced ne ""} {
    lassign [dict get $::removed_at $replaced] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 1061 "eco_connect: $inst_name or $net_name not found."
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

set removed 0
set removed_at [dict create]
proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1062 "eco_remove: $inst_name not found."
  }
  dict set ::removed_at $inst_name [list {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(ECO_PATCH)

# Electrical edit: a buffer takes a net's far loads. net7536 (driver place7537, 48 OR3 loads
# in two groups, 25 to 31 um and 38 to 50 um from it, Manhattan) is the one net of release
# 1.1 within 40 ps of the 0.32 ns slew limit at FF (0.292 ns; the next net reads 0.275 ns).
# Its slew there comes from the wire (0.04 ns at the driver), so a stronger driver gains
# little (0.309 ns with a BUFx10 on the first ECO route, which read 0.323 ns with the BUFx5
# at the far group). The far group gets a buffer of its own at its middle.
set split_report [open $::env(REPORTS_DIR)/6_0_eco_split.rpt w]
puts $split_report "# Written by eco/functional_eco.tcl: buffers added to split a net's load"
proc eco_split {net_name buffer_name buffer_master min_distance_um} {
  set net [$::block findNet $net_name]
  set master [$::db findMaster $buffer_master]
  if {$net eq "NULL" || $master eq "NULL"} {
    utl::error FLW 1066 "eco_split: $net_name or $buffer_master not found."
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 1067 "eco_split: $net_name has no driving cell."
  }
  set units [$::block getDbUnitsPerMicron]
  lassign [$driver getLocation] dx dy
  set xs 0
  set ys 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $units}]
    if {$distance >= $min_distance_um} {
      lappend far $iterm
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  if {[llength $far] < 2} {
    utl::error FLW 1068 "eco_split: $net_name has [llength $far] loads beyond $min_distance_um um."
  }
  set new_net [odb::dbNet_create $::block ${buffer_name}_y]
  set buffer [odb::dbInst_create $::block $master $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  touch $net
  touch $new_net
  puts $::split_report "net $net_name driver [$driver getName] buffer $buffer_name $buffer_master:\
    [llength $far] of $loads loads beyond $min_distance_um um"
  puts $::split_report "loads moved to the buffer:"
  foreach iterm $far {
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $new_net
    puts $::split_report "  [$inst getName] [[$iterm getMTerm] getName]"
  }
  set x [expr {$xs / [llength $far]}]
  set y [expr {$ys / [llength $far]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Room for the buffer: the fill cells around its place go, and filler_placement fills again
  set fills [regexp -all -inline {\S+} $::env(FILL_CELLS)]
  set window [expr {5 * $units}]
  set cleared 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $fills} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) <= $window && abs($fy - $y) <= $window} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  utl::info FLW 1069 "eco_split: $buffer_name takes [llength $far] loads of $net_name; $cleared fill cells cleared."
}
eco_split net7536 eco1_cell_2 BUFx4f_ASAP7_75t_R 35
close $split_report

# Nets left without pins go
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# New cells start at the middle of the cells that they connect to
set added {}
foreach inst [$block getInsts] {
  if {[string match eco1_cell_* [$inst getName]]} {
    lappend added $inst
  }
}
set unplaced {}
foreach inst $added {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set later {}
  foreach inst $unplaced {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        set box [$neighbour getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1063 "[llength $unplaced] new cells have no placed neighbour."
}

# Legalize the new cells alone, with the fillers held too
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED" && ![string match eco1_cell_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed or moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 1064 "ECO: [llength $added] cells added, $removed removed, $nets_removed nets removed, $rerouted nets to reroute."

global_route -end_incremental

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
