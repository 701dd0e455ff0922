# Power of the final layout in one mode at one corner

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set mode $::env(POWER_MODE)
set corner $::env(POWER_CORNER)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
set root [file dirname [file dirname [file normalize [info script]]]]
set min_annotated 95.0

# Inputs
# A missing or empty input stops the session here, before a figure can come out of
# defaults.
foreach path [list $::env(POWER_ODB) $::env(POWER_SPEF) $activity {*}$::env(POWER_LIBS)] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
}

if {[catch {
  suppress_message STA 1212
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(POWER_ODB)
  read_spef $::env(POWER_SPEF)

  set ::clock_tree_built 1
  read_sdc [file join $root constraints $mode.sdc]
} message]} {
  fail "the design does not load: $message"
}

# Activity
# The workload's file from sign-off sets ::so::activity for every pin and applies it
# in a loop at its end.
switch -glob -- $activity {
  *.tcl {
    namespace eval ::so {}
    if {[catch {source $activity} message]} {
      fail "$activity does not source: $message"
    }
  }
  *.vcd {
    if {[catch {read_vcd -scope $::env(POWER_SCOPE) $activity} message]} {
      fail "$activity does not read: $message"
    }
  }
  *.saif {
    if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity} message]} {
      fail "$activity does not read: $message"
    }
  }
  default {
    fail "$activity is neither a Tcl, VCD nor SAIF activity file"
  }
}

# Annotated share
# Counted over the signal pins of every cell with a Liberty view that are on a net.
# Any other origin (propagated, input default, clock) is a guess of the tool.
set pin_count 0
set annotated 0
set unannotated {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    } elseif {[llength $unannotated] < 10} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {$pin_count == 0} {
  fail "the design has no signal pins"
}
set share [expr {100.0 * $annotated / $pin_count}]
puts [format "annotated %d of %d pins (%.2f%%)" $annotated $pin_count $share]
if {[llength $unannotated]} {
  puts "first pins without activity: [join $unannotated {, }]"
}
if {$share < $min_annotated} {
  fail [format "%s annotates %.2f%% of the pins, under %.0f%%" $activity $share $min_annotated]
}

# Clock activity
# The figures hold only for the clock period that the activity was recorded at. Clock
# pins report the SDC's clock whatever was annotated, so the workload's period is read
# from its file. read_vcd compares a VCD file's clock with the SDC itself (STA-1452),
# and tests/power_corners.sh fails on that warning.
set clock_name [dict get {func clk_core shift scan_clk} $mode]
set sdc_period [format %.1f [sta::time_sta_ui [[sta::find_clock $clock_name] period]]]
set run_period ""
if {[info exists ::so::activity($clock_name)]} {
  set density [lindex $::so::activity($clock_name) 0]
  if {![string is double -strict $density] || $density <= 0} {
    fail "$activity gives $clock_name no activity"
  }
  set run_period [format %.1f [expr {2.0 / $density / 1e-12}]]
  puts "$clock_name: $run_period ps in the activity, $sdc_period ps in the SDC"
  if {abs($run_period - $sdc_period) > 0.01 * $sdc_period} {
    fail "the activity runs $clock_name at $run_period ps, the SDC at $sdc_period ps"
  }
} elseif {[string match *.tcl $activity]} {
  fail "$activity has no activity for $clock_name"
}

# Power
set report [file join $out power_${mode}_$corner.rpt]
report_power -digits 6 > $report
set channel [open $report]
set text [read $channel]
close $channel
puts $text

set figures [dict create mode $mode corner $corner activity $activity annotated_pins $annotated \
  pins $pin_count annotated_percent [format %.2f $share] clock $clock_name \
  sdc_period_ps $sdc_period activity_period_ps $run_period]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    fail "no $group line in $report"
  }
  foreach kind {internal switching leakage total} {
    set value [set $kind]
    if {![regexp {^-?[0-9]+\.[0-9]+e[-+][0-9]+$} $value]} {
      fail "the $group line of $report has '$value' for $kind power"
    }
    dict set figures [string tolower $group]_${kind}_w $value
  }
}
if {[dict get $figures total_total_w] <= 0} {
  fail "the total in $report is not positive"
}

# Macros
# Sign-off adds a fixed power for each macro master on top of Liberty's, so the
# masters are counted for the table.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
dict for {master count} $macros {
  dict set figures macro_count_$master $count
}

set channel [open [file join $out power_${mode}_$corner.tsv] w]
dict for {name value} $figures {
  puts $channel "$name\t$value"
}
close $channel
puts "POWER DONE $mode $corner"
