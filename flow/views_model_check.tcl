# Timing model of one mode in a small top level, against the flat block

# The top level instantiates the late and early models as one instance and
# gives its ports the block's names. In func mode it also brings clk_core out
# on a clk_half port, which stands for the South partner's clock. The top-level SDC of the hand-off then sets
# the clocks, the South exceptions, the margins for the block's derates and the
# block's own port budgets. Each interface's worst setup and hold slack must
# lie within the tolerance of the flat block's at sign-off.
source [file join [file dirname [file normalize [info script]]] views_timing.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set late [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "island_cwb_${mode}_$corner.lib"}]
set early [expr {[info exists ::env(VIEW_EARLY_MODEL)] ? $::env(VIEW_EARLY_MODEL) : "island_cwb_${mode}_${corner}_early.lib"}]
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "island_cwb_${mode}_top.sdc"}]
set flat [file join timing flat_${mode}_$corner.txt]

# Tolerance
# write_timing_model's clock-to-output tables drive the output load as one
# capacitance, which reads later than the routed net, and on a clock pin that
# several interfaces share, the derate margin is the largest of theirs. The model may therefore be
# pessimistic by up to 20 ps, and it may be optimistic by 3 ps at most. Every output reads 13 to
# 16 ps pessimistic at SS in func on release 1.4's layout, scan_out the most. In shift one scan_clk
# pin carries the margin of the worst of all interfaces, about 330 ps of setup uncertainty at SS on
# a 10 ns clock, so there the model may be 30 ps pessimistic. The fourth full pass read 15.6 ps on
# east_in at SS in shift.
set pessimism [expr {$mode eq "shift" ? 30.0 : 20.0}]
set optimism 3.0

# In shift, plain OpenSTA times no South path, because it passes no clock through
# the South registers' gates with scan_en held at 1, so the flat timing has none.
set uncompared {}
if {$mode eq "shift"} {
  set uncompared {south_in "no South path in flat OpenSTA timing in shift" south_out "no South path in flat OpenSTA timing in shift"}
}

# Top level from the model's pins
set file [open $late]
set text [read $file]
close $file
set widths {}
foreach {match name width} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_width : (\d+);} $text] {
  dict set widths $name $width
}
set ports {}
foreach {match kind name direction} [regexp -all -inline {\n\s*(pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : \S+;\s*)?direction : (\w+);} $text] {
  dict set ports $name [list $kind $direction]
}
if {![dict size $ports]} {
  error "$late has no pins"
}
set file [open $sdc]
set partner [regexp {get_ports clk_half\]} [read $file]]
close $file
set declarations {}
set connections {}
dict for {name port} $ports {
  lassign $port kind direction
  set range ""
  if {$kind eq "bus"} {
    set range "\[[expr {[dict get $widths $name] - 1}]:0\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set names [dict keys $ports]
if {$partner} {
  lappend names clk_half
  lappend declarations "  output clk_half;" "  assign clk_half = clk_core;"
}
file mkdir check
set top [file join check top_${mode}_$corner.v]
set file [open $top w]
puts $file "module chip ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  island_cwb block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_kit_liberty $corner
read_liberty -max $late
read_liberty -min $early
read_verilog $top
link_design chip
set ::island_cwb_corner $corner
set ::island_cwb_instance block
set problems [reported_problems [list read_sdc $sdc]]
if {[llength $problems]} {
  puts "FAIL $sdc at $corner, [llength $problems] problems while reading it:"
  puts [join $problems "\n"]
  exit 1
}

lassign [compare_slacks $flat [interface_slacks] $pessimism $optimism $uncompared] failures rows
puts "$mode model at $corner in a top level against the flat block, from $pessimism ps pessimistic to $optimism ps optimistic:"
print_slack_table $rows
if {$failures} {
  puts "FAIL $mode model at $corner: $failures interfaces outside the tolerance"
  exit 1
}
puts "model check $mode $corner: passed"
