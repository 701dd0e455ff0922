# Boxes of the clock network for flow/picture.py: kind, then corners in database units

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs and registers as a faint background
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro_frame [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    puts $out "filler [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Clock nets, each drawn from its driver to every load with one bend
set half_width [ord::microns_to_dbu 0.12]
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lappend drivers $driver
  lassign [center [$driver getBBox]] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [center [[$iterm getInst] getBBox]] x1 y1
    puts $out "clock_wire [expr {min($x0, $x1) - $half_width}] [expr {$y0 - $half_width}] [expr {max($x0, $x1) + $half_width}] [expr {$y0 + $half_width}]"
    puts $out "clock_wire [expr {$x1 - $half_width}] [expr {min($y0, $y1) - $half_width}] [expr {$x1 + $half_width}] [expr {max($y0, $y1) + $half_width}]"
  }
}

# Tree cells on top, enlarged so that they show at the picture's scale
set grow [ord::microns_to_dbu 0.35]
foreach inst [lsort -unique $drivers] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match BUFx24* $name]} {
    set kind clock_buffer_large
  } elseif {[string match BUF* $name]} {
    set kind clock_buffer_leaf
  } else {
    set kind clock_other
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]"
}
close $out
