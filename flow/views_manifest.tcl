# Constraints and manifest of the hand-off views

lassign $argv view_dir results variant
set project [file dirname [file dirname [file normalize [info script]]]]
set constraints [file join $project constraints]

# Constraints by mode
# Each mode's SDC is copied with every file that it sources from the project.
# Files sourced from outside the project are listed in the manifest instead.
file mkdir [file join $view_dir sdc]
set pending {func.sdc shift.sdc}
set copied {}
set outside {}
while {[llength $pending]} {
  set pending [lassign $pending name]
  if {$name in $copied} {
    continue
  }
  file copy -force [file join $constraints $name] [file join $view_dir sdc $name]
  lappend copied $name
  set file [open [file join $constraints $name]]
  set text [read $file]
  close $file
  foreach {match sourced} [regexp -all -inline -line {^\s*source \[file join \$constraints (\S+)\]} $text] {
    lappend pending $sourced
  }
  foreach {match sourced} [regexp -all -inline -line {^\s*source (/\S+)} $text] {
    if {$sourced ni $outside} {
      lappend outside $sourced
    }
  }
}

# Source of the run
# The flow records no commit, so the newest commit before the run's synthesis
# stands for it, and the checkout at hand-off is given beside it.
set synthesis [file join $results 1_1_yosys_canonicalize.rtlil]
if {![file exists $synthesis]} {
  set synthesis [file join $results 1_synth.odb]
}
set synthesis_time [file mtime $synthesis]
set synthesis_commit [exec git -C $project log -1 --before=@$synthesis_time --format=%H]
set head [exec git -C $project rev-parse HEAD]
set changed [exec git -C $project status --porcelain -- rtl constraints flow]
set final_time [file mtime [file join $results 6_final.odb]]
proc stamp {seconds} {
  return [clock format $seconds -format "%Y-%m-%d %H:%M UTC" -timezone :UTC]
}

# SRAM of the netlist
set file [open [file join $view_dir island_cwb.v]]
set netlist [read $file]
close $file
set memories [lsort -unique [regexp -all -inline {fakeregfile_\d+x\d+} $netlist]]

# Corner conditions from the models
foreach corner {slow typical fast} {
  set file [open [file join $view_dir island_cwb_func_$corner.lib]]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  set condition($corner) "$corner, [format %.2f $voltage] V, [format %.0f $temperature] C"
}

# Check outcome by mode
foreach mode {func shift} {
  set outcome($mode) "not run"
  set log [file join $view_dir check_$mode.log]
  if {[file exists $log]} {
    set file [open $log]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set outcome($mode) [lindex $lines end]
  }
}

# Manifest
proc table {file header rows} {
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $file [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $file ""
}

set file [open [file join $view_dir manifest.rst] w]
puts $file "Island-CWB hand-off views"
puts $file "========================="
puts $file ""
puts $file "Written by flow/views_manifest.tcl from flow variant ``$variant``."
puts $file ""
table $file {item value} [list \
  [list results ``$results``] \
  [list "routed database written" [stamp $final_time]] \
  [list "synthesis started" [stamp $synthesis_time]] \
  [list "newest commit before synthesis" ``$synthesis_commit``] \
  [list "checkout at hand-off" ``$head``] \
  [list "local changes at hand-off" "[llength [lsearch -all -inline [split $changed \n] ?*]] files in rtl, constraints and flow"] \
  [list "model check, func" $outcome(func)] \
  [list "model check, shift" $outcome(shift)]]

puts $file "Layout and netlist"
puts $file "------------------"
puts $file ""
table $file {file view "made from"} {
  {``island_cwb.gds`` "layout, merged with the kit's cell and macro layouts" ``6_final.gds``}
  {``island_cwb.lef`` "abstract" ``6_final.odb``}
  {``island_cwb.v`` "routed netlist, without fill, tap and decap cells" ``6_final.v``}
}

puts $file "Timing"
puts $file "------"
puts $file ""
set rows {}
foreach corner {slow typical fast} {
  foreach mode {func shift} {
    lappend rows [list ``island_cwb_${mode}_$corner.lib`` $mode $condition($corner) "``6_final.odb``, ``6_final.spef``"]
  }
}
table $file {file mode corner "made from"} $rows
set rows {}
foreach corner {slow typical fast} {
  lappend rows [list ``island_cwb_$corner.spef`` $condition($corner) ``6_final.spef``]
}
table $file {file corner "made from"} $rows

puts $file "Constraints"
puts $file "-----------"
puts $file ""
puts $file "``sdc/func.sdc`` and ``sdc/shift.sdc`` are the two modes. They source the"
puts $file "other files in ``sdc/``, which are copies of the project's ``constraints/``."
if {[llength $outside]} {
  puts $file "They also source [join [lmap name $outside {string cat ``$name``}] {, }], which is"
  puts $file "installed with the sign-off tool and is not copied here."
}
puts $file ""

puts $file "Limits"
puts $file "------"
puts $file ""
puts $file "The SRAM ([join [lmap name $memories {string cat ``$name``}] {, }]) has only a typical Liberty"
puts $file "view in the kit. Every corner's model uses it, so the SRAM paths in the slow"
puts $file "and fast models are estimates."
puts $file ""
puts $file "ASAP7 has one set of extraction rules, so the three SPEF files come from one"
puts $file "extraction and are identical."
puts $file ""
puts $file "Each timing model was written in a session of its own, with only its"
puts $file "corner's libraries loaded, from the mode's SDC with the clocks propagated."
puts $file "The models carry no OCV derate and no driver on the clock ports. The South"
puts $file "ports' arcs refer to ``clk_core``, because ``clk_half`` is made on the"
puts $file "block, and at chip level they are two-cycle paths."
puts $file ""
puts $file "The abstract is taken from the final database. It obstructs M1 to M7 over"
puts $file "the whole block and M8 along the supply straps, and has the supply pins on M9."
close $file
puts "Manifest [file join $view_dir manifest.rst]"
