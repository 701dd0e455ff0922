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

# Worst path into every D pin of the clk_core and clk_half crossings: launch clock, capture clock, D pin, startpoint
# Only paths into a D pin count, so scan links and clock gate enables are left out.
proc crossing_endpoints {corner} {
  set endpoints {}
  foreach {from to} {clk_core clk_half clk_half clk_core} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_property $path endpoint]
      if {[get_property $end lib_pin_name] eq "D"} {
        lappend endpoints [list $from $to $end [get_property $path startpoint]]
      }
    }
  }
  return $endpoints
}

proc register_clock_pin {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
}

# Register clock pins on both sides of the clk_core and clk_half crossings
proc crossing_clock_pins {corner} {
  set pins [dict create clk_core {} clk_half {}]
  foreach endpoint [crossing_endpoints $corner] {
    lassign $endpoint from to end start
    set launch [register_clock_pin $start]
    set capture [register_clock_pin $end]
    dict set pins $from [get_full_name $launch] $launch
    dict set pins $to [get_full_name $capture] $capture
  }
  return $pins
}

# clk_half mean arrival less clk_core mean arrival at the crossing registers, in ps
proc crossing_means {corner {pins {}}} {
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

# Launch and capture register pairs of the crossing paths, and the one whose clock arrival
# at capture less that at launch has the largest magnitude, in ps
# The fan-in of a capture D pin ends at register clock pins, and each one that carries the
# launch clock makes a pair. Pairs are found by structure, which holds only while the
# constraints set no exception between clk_core and clk_half.
proc crossing_pairs {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  set pairs [dict create clk_core 0 clk_half 0]
  set worst {}
  foreach endpoint [crossing_endpoints $corner] {
    lassign $endpoint from to end
    set capture [register_clock_pin $end]
    set capture_name [get_full_name $capture]
    set capture_arrival [clock_arrival_ps $capture $to $corner]
    if {$capture_arrival eq {}} {
      utl::error FLW 991 "Crossing register $capture_name has no $to arrival at corner $corner."
    }
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set name [get_full_name $start]
      if {![dict exists $arrivals $from $name]} {
        set arrival [clock_arrival_ps $start $from $corner]
        if {$arrival eq {} && $from in [lmap clock [get_property $start clocks] {get_name $clock}]} {
          utl::error FLW 993 "Launch register $name has no rising $from arrival at corner $corner."
        }
        dict set arrivals $from $name $arrival
      }
      set launch_arrival [dict get $arrivals $from $name]
      if {$launch_arrival eq {}} {
        continue
      }
      dict incr pairs $from
      set skew [expr {$capture_arrival - $launch_arrival}]
      if {$worst eq {} || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $name $capture_name]
      }
    }
  }
  if {$worst eq {}} {
    utl::error FLW 992 "No crossing register pair found at corner $corner."
  }
  lassign $worst skew launch capture
  dict set pairs count [expr {[dict get $pairs clk_core] + [dict get $pairs clk_half]}]
  dict set pairs worst $skew
  dict set pairs launch $launch
  dict set pairs capture $capture
  return $pairs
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
  set crossing [crossing_pairs $corner]
  puts [format "%-10s crossing: worst pair %+.1f ps capture less launch, %s to %s, of %d pairs" \
    $corner [dict get $crossing worst] [dict get $crossing launch] [dict get $crossing capture] [dict get $crossing count]]
}
