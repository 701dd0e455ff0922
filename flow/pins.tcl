# Pins by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Port names of a bus, from bit 0 up
proc bus_bits {name} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit] && $bus eq $name} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  if {$width == 0} {
    utl::error FLW 910 "The block has no bus $name."
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Track nearest to a position, in microns
proc on_track {layer_name position} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [ord::microns_to_dbu $position]
  set index [expr {round(double($dbu - $origin) / $step)}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# One edge, pins at an even pitch from start to end, layers taken in turn
proc place_edge {edge pins layers start end} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set pin_length 0.24
  set count [llength $pins]
  set pitch [expr {($end - $start) / $count}]
  set tech [[ord::get_db] getTech]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set position [on_track $layer [expr {$start + ($i + 0.5) * $pitch}]]
    switch $edge {
      north { set location [list $position [expr {$die_height - $pin_length / 2}]] }
      south { set location [list $position [expr {$pin_length / 2}]] }
      west  { set location [list [expr {$pin_length / 2}] $position] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $position] }
    }
    if {$edge in {north south}} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# North edge
# Clock, reset and test pins sit in the middle, with the update port to the West
# of them and the lookup port, idle and half_phase to the East.
set north_pitch 0.24
set test_pins [concat clk_core clk_nbr scan_clk rst_core_n rst_nbr_n test_mode scan_en \
  [bus_bits scan_in] [bus_bits scan_out]]
set update_pins [concat n_update_valid n_update_ready n_update_config [bus_bits n_update_line] \
  [bus_bits n_update_word] [bus_bits n_update_data] [bus_bits n_update_mask]]
set lookup_pins [concat n_lookup_valid n_lookup_ready [bus_bits n_lookup_line] \
  [bus_bits n_lookup_word] n_response_valid n_response_hit [bus_bits n_response_data] \
  [bus_bits n_response_mask] n_idle half_phase]
set north_pins [concat $update_pins $test_pins $lookup_pins]
set test_centre [expr {[llength $update_pins] + [llength $test_pins] / 2.0}]
set north_start [expr {$die_width / 2 - $test_centre * $north_pitch}]
set north_end [expr {$north_start + [llength $north_pins] * $north_pitch}]
place_edge north $north_pins {M5 M7} $north_start $north_end

# South edge
# The line ports run bit by bit from West to East with fill and write bits side by
# side, so each word's pins lie under its SRAM. The control pins of the three ports
# sit in the middle, under the mask SRAM.
set south_control [concat s_fetch_valid s_fetch_ready [bus_bits s_fetch_line] [bus_bits s_fetch_id] \
  s_fill_valid s_fill_ready [bus_bits s_fill_id] s_write_valid s_write_ready [bus_bits s_write_line]]
set south_pins {}
for {set word 0} {$word < 8} {incr word} {
  if {$word == 4} {
    lappend south_pins {*}$south_control
  }
  for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
    lappend south_pins "s_fill_data\[$bit\]" "s_write_data\[$bit\]"
  }
}
set corner_space 2.0
place_edge south $south_pins {M5 M7} $corner_space [expr {$die_width - $corner_space}]

# West and East edges
# The pass-through buses are spread over the whole height. Bit i of w_dfi_in and
# e_dfi_out share one height, as do bit j of e_dfi_in and w_dfi_out, so every bus
# net runs straight across. The two directions are interleaved in proportion.
set slots {}
set eastward [llength [bus_bits w_dfi_in]]
set westward [llength [bus_bits w_dfi_out]]
for {set i 0} {$i < $eastward} {incr i} {
  lappend slots [list [expr {($i + 0.5) / $eastward}] "w_dfi_in\[$i\]" "e_dfi_out\[$i\]"]
}
for {set j 0} {$j < $westward} {incr j} {
  lappend slots [list [expr {($j + 0.5) / $westward}] "w_dfi_out\[$j\]" "e_dfi_in\[$j\]"]
}
set west_pins {}
set east_pins {}
foreach slot [lsort -real -index 0 $slots] {
  lappend west_pins [lindex $slot 1]
  lappend east_pins [lindex $slot 2]
}
place_edge west $west_pins {M4 M6} $corner_space [expr {$die_height - $corner_space}]
place_edge east $east_pins {M4 M6} $corner_space [expr {$die_height - $corner_space}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
