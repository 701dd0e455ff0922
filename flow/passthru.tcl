# Pass-through columns

set block [ord::get_db_block]

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Register that a port bit reaches through logic
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$input && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            if {$pin eq "D"} {
              lappend found $inst
            }
          } elseif {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            lappend found $inst
          } elseif {![[$inst getMaster] isBlock]} {
            foreach data [$inst getITerms] {
              if {[$data isInputSignal] && [$data getNet] ne "NULL"} {
                lappend next [$data getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 940 "Port [$bterm getName] reaches [llength $found] registers instead of one."
  }
  return [lindex $found 0]
}

# Registers by column, with the heights of their pins
set columns [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {w_dfi_*} $name]} {
    set side west
  } elseif {[string match {e_dfi_*} $name]} {
    set side east
  } else {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set height [expr {([$pin yMin] + [$pin yMax]) / 2}]
  dict lappend columns $side [list $height [port_register $bterm]]
}

# Free spans of each row
set by_height [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set cell [$inst getBBox]
    dict lappend by_height [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  if {[dict exists $by_height [$box yMin]]} {
    foreach span [dict get $by_height [$box yMin]] {
      if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
        lappend taken $span
      }
    }
  }
  lappend rows [list $row $taken]
}

# Registers at their pins' height
# Left to the placer, both stages of a bus bit end up near the middle. They stay
# FIRM through global placement and are released for legalization afterwards.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_depth [ord::microns_to_dbu 6.0]
set placed 0
dict for {side registers} $columns {
  set row_list {}
  foreach entry $rows {
    set box [[lindex $entry 0] getBBox]
    if {($side eq "west" && [$box xMin] == [$core xMin]) || ($side eq "east" && [$box xMax] == [$core xMax])} {
      lappend row_list $entry
    }
  }
  set row_taken [dict create]
  foreach entry $row_list {
    dict set row_taken [lindex $entry 0] [lindex $entry 1]
  }

  foreach register [lsort -integer -index 0 $registers] {
    lassign $register height inst
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach entry $row_list {
      set box [[lindex $entry 0] getBBox]
      lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $height)}] [lindex $entry 0]]
    }
    set done 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      set row [lindex $candidate 1]
      set box [$row getBBox]
      set taken [dict get $row_taken $row]
      for {set step 0} {$step * $site_width < $column_depth} {incr step} {
        if {$side eq "west"} {
          set x [expr {[$box xMin] + $step * $site_width}]
        } else {
          set x [expr {[$box xMax] - $width - $step * $site_width}]
        }
        set free [expr {$x >= [$box xMin] && $x + $width <= [$box xMax]}]
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          dict lappend row_taken $row [list $x [expr {$x + $width}]]
          set done 1
          incr placed
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      utl::error FLW 941 "No free site in the $side column for [$inst getName]."
    }
  }
}
utl::info FLW 942 "Placed $placed pass-through registers in the edge columns."
