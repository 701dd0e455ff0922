# Placement checks

set block [ord::get_db_block]
set problems {}

# Constraints
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend problems "check_setup finds unconstrained endpoints or unclocked registers"
}
# The project's SDC is read from source only at synthesis, so names that match
# nothing show in that log.
set log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {\[WARNING (STA-[0-9]+)\] (.* not found\.)} $line -> id message]} {
    lappend problems "the SDC names an object that does not exist ($id: $message)"
  }
}
close $log

# SRAMs
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend problems "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name stands in [$inst getOrient], not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems "$name is off the placement grid"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] == 0} {
  lappend problems "the block has no SRAM"
}

# Supplies
# Buffers from placement and scan have no supply connections until this point.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend problems "$open_supplies supply pins are not connected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend problems "$name has no grid or no block pin"
  } elseif {![check_power_grid -net $name]} {
    lappend problems "$name is not one connected grid"
  }
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    utl::warn FLW 980 $problem
  }
  utl::error FLW 981 "[llength $problems] placement checks failed."
}
utl::info FLW 982 "Placement checks passed."
