# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]

# Set contents
# Each set holds the gates that a small logic fix needs. The kit has no 2:1 mux,
# so AO22 with one of the inverters stands in for it. Every cell is RVT, the
# flavour with the least leakage, because a spare idles until it is used, and a
# metal-only change can't swap its flavour later.
set vt R
set set_rows {
  {INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 TIELOx1}
  {AO22x1 XOR2x1 SDFHx1}
}
set type_names {
  INVx2 inv BUFx2 buf NAND2x1 nand2 NOR2x1 nor2 AOI21x1 aoi21 OAI21x1 oai21
  AO22x1 ao22 XOR2x1 xor2 SDFHx1 sdfh TIELOx1 tielo
}
set masters [dict create]
foreach cell [concat {*}$set_rows] {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 1060 "The kit has no ${cell}_ASAP7_75t_$vt for the spare cells."
  }
  dict set masters $cell $master
}

# Regions
# Sets go on a grid over the North band (three rows, the larger part of the
# logic) and the South band (two rows), five columns across. The SRAM row with
# its halo and the 8 um pass-through columns on the West and East edges are
# left free.
set core [$block getCoreArea]
set sram_bottom [$core yMax]
set sram_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
    set sram_top [expr {max($sram_top, [$box yMax])}]
  }
}
if {$sram_top <= $sram_bottom} {
  utl::error FLW 1061 "The block has no SRAM row to place the spare cells around."
}
set halo [ord::microns_to_dbu 1.08]
set column_width [ord::microns_to_dbu 8.0]
set left [expr {[$core xMin] + $column_width}]
set right [expr {[$core xMax] - $column_width}]
set columns 5
set bands [list \
  North [expr {$sram_top + $halo}] [$core yMax] 3 \
  South [$core yMin] [expr {$sram_bottom - $halo}] 2]

# clk_core before the tree, the net at the clk_half gate's clock pin
set half_gate [$block findInst clocks.half_clock_gate.gate_cell]
if {$half_gate eq "NULL" || [[$half_gate findITerm CLK] getNet] eq "NULL"} {
  utl::error FLW 1064 "The clk_half gate and its clk_core net were not found for the spare flops."
}
set clock_net [[$half_gate findITerm CLK] getNet]

# Rows, fixed cells and blockages
# Global placement leaves the logic unlegalized, so only taps, macros, other
# fixed cells and hard blockages count as taken. Detailed placement moves the
# logic aside.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend taken [$blockage getBBox]
  }
}
set fixed_at [dict create]
foreach box $taken {
  set y [expr {[$core yMin] + max(0, ([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_at $y [list [$box xMin] [$box xMax]]
  }
}

# ORFS sources its hooks inside a procedure, so what the procedures below share
# is kept in globals.
set ::spare_masters $masters
set ::spare_set_rows $set_rows
set ::spare_rows_at $rows_at
set ::spare_fixed_at $fixed_at
set ::spare_site_width $site_width
set ::spare_row_height $row_height
set ::spare_core [list [$core xMin] [$core yMin]]

proc spare_row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[dict get $::spare_masters $cell] getWidth]
  }
  return $width
}

# Orientation of a free span in the row at y, or empty
proc spare_free_span {y x width} {
  if {![dict exists $::spare_rows_at $y]} {
    return ""
  }
  foreach row [dict get $::spare_rows_at $y] {
    lassign $row row_left row_right orient
    if {$x < $row_left || $x + $width > $row_right} {
      continue
    }
    if {[dict exists $::spare_fixed_at $y]} {
      foreach span [dict get $::spare_fixed_at $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return ""
        }
      }
    }
    return $orient
  }
  return ""
}

# Search around a grid point
# Rows are tried outward from the point, and in each row sites up to 5 um to
# either side, until every row of the set finds a free span.
proc spare_find_place {x y bottom top} {
  set site_width $::spare_site_width
  set row_height $::spare_row_height
  lassign $::spare_core core_left core_bottom
  set row_count [llength $::spare_set_rows]
  set set_width 0
  foreach cells $::spare_set_rows {
    set set_width [expr {max($set_width, [spare_row_width $cells])}]
  }
  set reach [expr {[ord::microns_to_dbu 5.0] / $site_width}]
  set base [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
  set first [expr {$core_left + (($x - $set_width / 2 - $core_left) / $site_width) * $site_width}]
  for {set row_step 0} {$row_step < 20} {incr row_step} {
    foreach row_y [lsort -unique [list [expr {$base - $row_step * $row_height}] [expr {$base + $row_step * $row_height}]]] {
      if {$row_y < $bottom || $row_y + $row_count * $row_height > $top} {
        continue
      }
      for {set step 0} {$step <= $reach} {incr step} {
        foreach start [lsort -unique [list [expr {$first - $step * $site_width}] [expr {$first + $step * $site_width}]]] {
          set orients {}
          for {set index 0} {$index < $row_count} {incr index} {
            set width [spare_row_width [lindex $::spare_set_rows $index]]
            set orient [spare_free_span [expr {$row_y + $index * $row_height}] $start $width]
            if {$orient eq ""} {
              break
            }
            lappend orients $orient
          }
          if {[llength $orients] == $row_count} {
            return [list $start $row_y $orients]
          }
        }
      }
    }
  }
  return {}
}

# Sets
set counts [dict create]
set area 0
set set_index 0
set held {}
set placed_by_band [dict create]
foreach {band bottom top band_rows} $bands {
  dict set placed_by_band $band 0
  for {set grid_row 0} {$grid_row < $band_rows} {incr grid_row} {
    set y [expr {$bottom + ($top - $bottom) * (2 * $grid_row + 1) / (2 * $band_rows)}]
    for {set grid_column 0} {$grid_column < $columns} {incr grid_column} {
      set x [expr {$left + ($right - $left) * (2 * $grid_column + 1) / (2 * $columns)}]
      set place [spare_find_place $x $y $bottom $top]
      if {$place eq {}} {
        utl::error FLW 1062 [format "No free place for spare set %d near (%.2f, %.2f) um in the %s band." \
          $set_index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $band]
      }
      lassign $place start row_y orients

      # The net must not share its tie cell's name, which the Verilog netlist and the
      # SPEF can't tell apart.
      set tie_net [odb::dbNet_create $block "spare_low_$set_index"]
      set tie_net_used 0
      for {set index 0} {$index < [llength $set_rows]} {incr index} {
        set cell_x $start
        set cell_y [expr {$row_y + $index * $row_height}]
        foreach cell [lindex $set_rows $index] {
          set master [dict get $masters $cell]
          set type [dict get $type_names $cell]
          dict incr counts $cell
          if {$type eq "tielo"} {
            set name "spare_tielo_$set_index"
          } else {
            set name "spare_${type}_[expr {[dict get $counts $cell] - 1}]"
          }
          set inst [odb::dbInst_create $block $master $name]
          if {$inst eq "NULL"} {
            utl::error FLW 1063 "Could not create the spare cell $name."
          }
          $inst setOrient [lindex $orients $index]
          $inst setLocation $cell_x $cell_y
          $inst setPlacementStatus PLACED
          set area [expr {$area + [$master getArea]}]
          incr cell_x [$master getWidth]

          # Inputs tied low, outputs open
          # A flop with a tied clock pin is an unclocked register to check_setup, so the
          # spare flops hang on clk_core and join its tree.
          foreach iterm [$inst getITerms] {
            if {$type eq "tielo" && [$iterm isOutputSignal]} {
              $iterm connect $tie_net
            } elseif {$type eq "sdfh" && [[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } elseif {$type ne "tielo" && [$iterm isInputSignal]} {
              $iterm connect $tie_net
              incr tie_net_used
            }
          }
          if {$type ne "sdfh"} {
            lappend held $inst
          }
        }
      }
      utl::info FLW 1065 [format "Spare set %d (%s) at (%.3f, %.3f) um, %d inputs tied." $set_index $band \
        [ord::dbu_to_microns $start] [ord::dbu_to_microns $row_y] $tie_net_used]
      dict incr placed_by_band $band
      incr set_index
    }
  }
}

# Supplies, then dont_touch
# global_connect skips a dont_touch cell (ODB-0383), so the supplies are joined
# first. The flops stay free, because the tree builder stops at a dont_touch flop.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Summary
set spares 0
dict for {cell count} $counts {
  utl::info FLW 1066 [format "%-10s %4d" $cell $count]
  if {$cell ne "TIELOx1"} {
    incr spares $count
  }
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 1067 [format "%d spare cells and %d TIELO ties in %d sets, %.2f um2 with the ties." \
  $spares [dict get $counts TIELOx1] $set_index [expr {$area / $dbu_area}]]
utl::info FLW 1068 [format "Grid of %d columns at %.2f um from x %.2f to %.2f um: North %d rows from y %.2f to %.2f um (%d sets), South %d rows from y %.2f to %.2f um (%d sets)." \
  $columns [ord::dbu_to_microns [expr {($right - $left) / $columns}]] \
  [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] \
  [lindex $bands 3] [ord::dbu_to_microns [lindex $bands 1]] [ord::dbu_to_microns [lindex $bands 2]] [dict get $placed_by_band North] \
  [lindex $bands 7] [ord::dbu_to_microns [lindex $bands 5]] [ord::dbu_to_microns [lindex $bands 6]] [dict get $placed_by_band South]]
