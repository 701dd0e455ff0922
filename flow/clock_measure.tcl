# Clock arrival figures by domain and at the crossing registers

source /opt/signoff/sdc.tcl

# Mean of early and late clock arrival at one register clock pin, in ps
proc clock_arrival_ps {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    return {}
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins on both sides of the clk_core and clk_half crossings
# Only paths into a D pin count, so scan links and clock gate enables are left out.
proc crossing_clock_pins {corner} {
  set pins [dict create clk_core {} clk_half {}]
  foreach {from to} {clk_core clk_half clk_half clk_core} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_property $path endpoint]
      if {[get_property $end lib_pin_name] ne "D"} {
        continue
      }
      set launch [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "lib_pin_name == CLK"]
      set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
      dict set pins $from [get_full_name $launch] $launch
      dict set pins $to [get_full_name $capture] $capture
    }
  }
  return $pins
}

# clk_half mean arrival less clk_core mean arrival at the crossing registers, in ps
proc crossing_difference {corner {pins {}}} {
  if {$pins eq {}} {
    set pins [crossing_clock_pins $corner]
  }
  # The path iterator reads stale arrivals after a netlist change, so they are updated first.
  sta::worst_slack_cmd max
  set means {}
  foreach clock {clk_core clk_half} {
    set arrivals {}
    dict for {name pin} [dict get $pins $clock] {
      set arrival [clock_arrival_ps $pin $clock $corner]
      if {$arrival ne {}} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      utl::error FLW 990 "No $clock crossing register has a clock arrival at corner $corner."
    }
    dict set means $clock [mean_of $arrivals]
    dict set means ${clock}_count [llength $arrivals]
  }
  dict set means difference [expr {[dict get $means clk_half] - [dict get $means clk_core]}]
  return $means
}

# Insertion delay and skew of each clock at its registers, macros left out
proc domain_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set arrivals {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {[llength $arrivals] > 0} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      dict set found $clock [list [llength $arrivals] [mean_of $arrivals] $low $high [expr {$high - $low}]]
    }
  }
  return $found
}

proc report_clock_figures {corner} {
  set domains [domain_latencies $corner]
  puts [format "%-10s %-8s %7s %9s %9s %9s %9s" corner clock sinks "mean ps" "min ps" "max ps" "skew ps"]
  foreach clock {clk_core clk_half clk_nbr scan_clk} {
    if {[dict exists $domains $clock]} {
      lassign [dict get $domains $clock] count mean low high skew
      puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $count $mean $low $high $skew]
    }
  }
  set crossing [crossing_difference $corner]
  puts [format "%-10s crossing: clk_core %.1f ps at %d registers, clk_half %.1f ps at %d registers, difference %.1f ps" \
    $corner [dict get $crossing clk_core] [dict get $crossing clk_core_count] \
    [dict get $crossing clk_half] [dict get $crossing clk_half_count] [dict get $crossing difference]]
}
