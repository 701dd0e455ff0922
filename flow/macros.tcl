# SRAM row

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# Word and mask SRAMs by name
set words {}
set mask {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase *mask* $name]} {
    lappend mask $name
  } elseif {[regexp {\[([0-9]+)} $name -> word] || [regexp {([0-9]+)} $name -> word]} {
    dict set words $word $name
  }
}
if {[llength $mask] != 1 || [lsort -integer [dict keys $words]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 920 "Expected eight word SRAMs (0 to 7) and one mask SRAM, found [dict keys $words] and $mask."
}

# Row geometry
# SRAMs that stand back to back are 2.16 um apart, so their halos meet and no row
# is left between them.
set master [[$block findInst $mask] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel 12.0
set back_gap 2.16
set site_width 0.054
set row_step 2.16

# Row order
# The pins are on the West edge in R0, so the West SRAM of each pair is mirrored to
# face its partner across the channel. Each entry holds the gap on its West side.
set row {}
foreach {west east} [list 0 1 2 3] {
  lappend row [list [dict get $words $west] MY $back_gap] [list [dict get $words $east] R0 $channel]
}
lappend row [list $mask R0 $channel]
foreach {west east} [list 4 5 6 7] {
  lappend row [list [dict get $words $west] MY $back_gap] [list [dict get $words $east] R0 $channel]
}

# Row width
set row_width 0
foreach entry $row {
  set row_width [expr {$row_width + $sram_width + [lindex $entry 2]}]
}
set row_width [expr {$row_width - $back_gap}]
set column_width 6.0
if {$row_width > $core_right - $core_left - 2 * $column_width} {
  utl::error FLW 921 "The SRAM row needs $row_width um, more than the core leaves beside the pass-through columns; split it into two rows."
}

# Placement a little south of the centre
# The 2.16 um step keeps the SRAM pins on M4 tracks and the rows on their sites.
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
set y [expr {$core_bottom + 0.45 * $core_height - $sram_height / 2}]
set y [expr {$core_bottom + round(($y - $core_bottom) / $row_step) * $row_step}]
set first 1
foreach entry $row {
  lassign $entry name orientation gap
  if {!$first} {
    set x [expr {$x + $gap}]
  }
  set first 0
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + $sram_width}]
}
