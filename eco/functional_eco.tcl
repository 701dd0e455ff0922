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
