# Cells, registers and area by unit, from a hierarchical synthesis report

if {$argc != 1} {
  puts stderr "usage: tclsh unit_cells.tcl synth_stat.txt"
  exit 2
}
set file [open [lindex $argv 0]]
set lines [split [read $file] "\n"]
close $file

# Registers of each module section
# Sections are named MODULE$PATH, and a path's second part is its unit.
set registers [dict create]
set unit ""
foreach line $lines {
  if {[regexp {^=== [^$]+\$([^ ]+) ===} $line -> path]} {
    set unit [lindex [split $path .] 1]
  } elseif {[regexp {^=== design hierarchy ===} $line]} {
    set unit ""
  } elseif {$unit ne "" && [regexp {^\s+([0-9]+)\s+\S+\s+(DFF|SDF)\S+$} $line -> count]} {
    dict incr registers $unit $count
  }
}

# Totals of each unit, from the hierarchy section
set rows {}
set in_hierarchy 0
foreach line $lines {
  if {[regexp {^=== design hierarchy ===} $line]} {
    set in_hierarchy 1
  } elseif {$in_hierarchy && [regexp {^\s+([0-9]+)\s+(\S+) (\S+)$} $line -> count area name]} {
    # Units stand unindented below the top, and the cell list that follows has no paths.
    if {$name eq "island_cwb"} {
      set total [list $count $area]
    } elseif {[string first \$ $name] >= 0} {
      set unit [lindex [split [lindex [split $name \$] 1] .] 1]
      lappend rows [list $unit $count $area]
    }
  }
}
if {![info exists total] || [llength $rows] == 0} {
  puts stderr "No design hierarchy in [lindex $argv 0]."
  exit 1
}

puts [format "%-14s %8s %10s %11s" unit cells registers "area (um2)"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row unit count area
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts [format "%-14s %8d %10d %11.1f" $unit $count $flops $area]
}
set all_flops 0
dict for {unit count} $registers {
  incr all_flops $count
}
puts [format "%-14s %8d %10d %11.1f" total [lindex $total 0] $all_flops [lindex $total 1]]
