# Hand-off SDC of one mode on the routed netlist, read without the project

# The session reads only hand-off files from the current folder and the kit's
# Liberty. Every warning or error from reading the SDC fails the check, and so
# does any source command in it. With its parasitics read, the netlist is then
# timed at one corner and each interface's worst slack is held to the flat
# block's at sign-off.
source [file join [file dirname [file normalize [info script]]] views_timing.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "island_cwb_$mode.sdc"}]
set flat [file join timing flat_${mode}_$corner.txt]
set tolerance 0.5

set file [open $sdc]
set text [read $file]
close $file
set sourced [regexp -all -inline -line {^(?:.*[;\[\{])?\s*source\s.*$} $text]
if {[llength $sourced]} {
  puts "FAIL $sdc sources other files:"
  puts [join $sourced "\n"]
  exit 1
}

read_kit_liberty $corner
read_verilog island_cwb.v
link_design island_cwb
set ::island_cwb_corner $corner
set problems [reported_problems [list read_sdc $sdc]]
if {[llength $problems]} {
  puts "FAIL $sdc at $corner, [llength $problems] problems while reading it:"
  puts [join $problems "\n"]
  exit 1
}
puts "$sdc reads at $corner without a warning"

read_spef island_cwb.spef
lassign [compare_slacks $flat [interface_slacks] $tolerance $tolerance] failures rows
puts "$sdc at $corner on the netlist against the flat block with the sign-off SDC, within $tolerance ps:"
print_slack_table $rows
if {$failures} {
  puts "FAIL $sdc at $corner: $failures interfaces outside $tolerance ps"
  exit 1
}
puts "sdc check $mode $corner: passed"
