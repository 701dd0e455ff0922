# Routing-demand map of a globally routed database, as boxes for flow/picture.py
#
# The global router's guides are read from the database. Each guide gcell on a
# layer counts one track of demand on that layer, and the tracks of that layer
# across the gcell are its capacity. Demand and capacity are summed over the
# horizontal layers and over the vertical ones in bins of BIN x BIN gcells, and a
# bin's load is the larger of the two shares. This is an estimate from the guides,
# not the router's own usage: overlapping guides of one net count twice, and
# blockages and the layer adjustments are not taken off the capacity.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bin 5
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]
set columns [expr {([llength $xs] - 1 + $bin - 1) / $bin}]
set rows [expr {([llength $ys] - 1 + $bin - 1) / $bin}]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]

# Track pitch of each routing layer
set layers {}
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findLayer M$level]
  set track_grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$track_grid getGridPatternY 0] origin count pitch
    dict set layers M$level [list h $pitch]
  } else {
    lassign [$track_grid getGridPatternX 0] origin count pitch
    dict set layers M$level [list v $pitch]
  }
}

# Capacity of one bin: tracks across it on each direction's layers, times its length in gcells
set capacity_h 0.0
set capacity_v 0.0
dict for {name entry} $layers {
  lassign $entry direction pitch
  if {$direction eq "h"} {
    set capacity_h [expr {$capacity_h + double($bin * $step_y) / $pitch * $bin}]
  } else {
    set capacity_v [expr {$capacity_v + double($bin * $step_x) / $pitch * $bin}]
  }
}

# Demand from the guides
array set demand_h {}
array set demand_v {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $layers $name]} {
      continue
    }
    set direction [lindex [dict get $layers $name] 0]
    set box [$guide getBox]
    set x0 [expr {([$box xMin] - [lindex $xs 0]) / $step_x}]
    set x1 [expr {([$box xMax] - [lindex $xs 0] - 1) / $step_x}]
    set y0 [expr {([$box yMin] - [lindex $ys 0]) / $step_y}]
    set y1 [expr {([$box yMax] - [lindex $ys 0] - 1) / $step_y}]
    for {set gx $x0} {$gx <= $x1} {incr gx} {
      for {set gy $y0} {$gy <= $y1} {incr gy} {
        set key "[expr {$gx / $bin}],[expr {$gy / $bin}]"
        if {$direction eq "h"} {
          set demand_h($key) [expr {[info exists demand_h($key)] ? $demand_h($key) + 1 : 1}]
        } else {
          set demand_v($key) [expr {[info exists demand_v($key)] ? $demand_v($key) + 1 : 1}]
        }
      }
    }
  }
}

# Bins by load: below 20%, 20 to 40%, 40 to 60%, 60 to 80%, 80% and more
set counts {0 0 0 0 0}
set worst 0.0
for {set cx 0} {$cx < $columns} {incr cx} {
  for {set cy 0} {$cy < $rows} {incr cy} {
    set key "$cx,$cy"
    set load_h [expr {[info exists demand_h($key)] ? $demand_h($key) / $capacity_h : 0.0}]
    set load_v [expr {[info exists demand_v($key)] ? $demand_v($key) / $capacity_v : 0.0}]
    set load [expr {max($load_h, $load_v)}]
    set worst [expr {max($worst, $load)}]
    set level [expr {min(4, int($load * 5))}]
    lset counts $level [expr {[lindex $counts $level] + 1}]
    set x0 [expr {[lindex $xs 0] + $cx * $bin * $step_x}]
    set y0 [expr {[lindex $ys 0] + $cy * $bin * $step_y}]
    set x1 [expr {min([$die xMax], $x0 + $bin * $step_x)}]
    set y1 [expr {min([$die yMax], $y0 + $bin * $step_y)}]
    puts $out "load_[expr {$level + 1}] $x0 $y0 $x1 $y1"
  }
}

# Macros over the map
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro_frame [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts [format "Guide load in %d bins of %d x %d gcells: %s (below 20%%, 20 to 40, 40 to 60, 60 to 80, 80%% and more); worst %.0f%%" \
  [expr {$columns * $rows}] $bin $bin [join $counts " / "] [expr {100 * $worst}]]
