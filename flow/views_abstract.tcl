# Abstract LEF of the routed block

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set lef [file join $::env(VIEW_DIR) island_cwb.lef]
write_abstract_lef -bloat_occupied_layers $lef

# Supply straps on M8
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
if {![llength $straps]} {
  error "no supply strap on M8"
}

# Obstructions above M7
# write_abstract_lef covers every occupied layer with one block-sized
# obstruction, and on M9 that would bury the supply pins. M9 holds nothing but
# those pins, so its obstruction is dropped, and M8 is obstructed only where its
# straps are, so that the chip can see the tracks between them.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set layer ""
set in_obstruction 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer eq "M8"} {
      lappend kept $line {*}$straps
    }
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    set layer ""
  }
  if {$in_obstruction && $layer in {M8 M9}} {
    continue
  }
  lappend kept $line
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# Read back
read_lef -library $lef
set master [[ord::get_db] findMaster island_cwb]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$lef does not read back with the block's [llength [$block getBTerms]] pins"
}
puts "Abstract $lef with [llength [$master getMTerms]] pins and [llength $straps] M8 straps as obstructions."
