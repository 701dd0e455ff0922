# Interface slacks and figure files shared by the hand-off timing checks

# Ports of each interface, by direction and name
set interfaces {
  north_in   input  n_*
  north_out  output n_*
  half_phase output half_phase
  south_in   input  s_*
  south_out  output s_*
  west_in    input  w_*
  west_out   output w_*
  east_in    input  e_*
  east_out   output e_*
  scan_in    input  scan_in*
  scan_out   output scan_out*
}

# Worst slack over the paths that find_timing_paths is given, in ps, or "" with no path
proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of every interface, as a dict of {ports setup hold}
proc interface_slacks {} {
  set slacks {}
  foreach {name direction pattern} $::interfaces {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      error "interface $name has no port"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    dict set slacks $name [list [llength $ports] \
      [worst_slack $side $ports -path_delay max] [worst_slack $side $ports -path_delay min]]
  }
  return $slacks
}

# Clock arrival at a pin, in ps after the clock's rising edge: the latest or
# the earliest over the paths of that clock.
proc clock_arrival {pin clock side} {
  set found ""
  set edge_time [[sta::find_clock $clock] time rise]
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "$clock does not reach [get_full_name $pin]"
  }
  return $found
}

# Figure files hold one Tcl list per line: a key and its values.
proc write_figures {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file [list {*}$line]
  }
  close $file
}

proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend figures $line
    }
  }
  close $file
  return $figures
}

# Runs a command and returns the warnings and errors that it reports, one a line
proc reported_problems {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {$failed} {
    lappend problems "Error: $message"
  }
  return $problems
}

# Kit Liberty of a corner, from VIEW_LIBS_<CORNER>
proc read_kit_liberty {corner} {
  set name VIEW_LIBS_[string toupper $corner]
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name names no Liberty file"
  }
  foreach path $::env($name) {
    read_liberty $path
  }
}

# Interface slacks against the flat block's, as table rows. A difference is
# the check's slack less the flat block's, so a positive one is optimistic.
# An interface that the flat block does not time fails, unless it is among
# those given with the reason why it cannot be compared.
proc compare_slacks {flat_path slacks pessimism optimism {uncompared {}}} {
  set flat {}
  foreach line [read_figures $flat_path] {
    if {[lindex $line 0] eq "slack"} {
      dict set flat [lindex $line 1] [lrange $line 2 end]
    }
  }
  set rows {}
  set failures 0
  foreach {name direction pattern} $::interfaces {
    if {![dict exists $flat $name]} {
      lappend rows [list $name - - - - - - "FAIL, no flat figure"]
      incr failures
      continue
    }
    lassign [dict get $flat $name] - flat_setup flat_hold
    lassign [dict get $slacks $name] - setup hold
    set row [list $name]
    set verdict ok
    foreach here [list $setup $hold] there [list $flat_setup $flat_hold] {
      if {$here eq "" && $there eq ""} {
        lappend row - - -
        continue
      }
      if {$here eq "" || $there eq ""} {
        lappend row [expr {$here eq "" ? "-" : [format %.1f $here]}] [expr {$there eq "" ? "-" : [format %.1f $there]}] -
        if {$there eq "" && [dict exists $uncompared $name]} {
          set verdict "not compared, [dict get $uncompared $name]"
        } else {
          set verdict FAIL
        }
        continue
      }
      set difference [expr {$here - $there}]
      lappend row [format %.1f $here] [format %.1f $there] [format %+.1f $difference]
      if {$difference < -$pessimism || $difference > $optimism} {
        set verdict FAIL
      }
    }
    lappend row $verdict
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend rows $row
  }
  return [list $failures $rows]
}

proc print_slack_table {rows} {
  puts [format "%-11s %9s %9s %7s %9s %9s %7s  %s" interface setup flat diff hold flat diff verdict]
  foreach row $rows {
    puts [format "%-11s %9s %9s %7s %9s %9s %7s  %s" {*}$row]
  }
}
