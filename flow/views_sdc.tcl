# Hand-off constraints of one mode, from the project's SDC and the flat timing of the routed block
#
# Writes two files into the hand-off folder. island_cwb_MODE.sdc is the mode's
# SDC for the routed netlist, with every port budget resolved to numbers for
# each corner. island_cwb_MODE_top.sdc is for a top level that instantiates the
# timing model: clocks at the model's pins, the budgets counted from those
# pins, the South exceptions and what the chip adds for the block's derates.

lassign $argv mode timing_dir view_dir
set flow [file dirname [file normalize [info script]]]
set constraints [file join [file dirname $flow] constraints]
source [file join $flow views_timing.tcl]
set corners {slow typical fast}

# Flat figures by corner
foreach corner $corners {
  set path [file join $timing_dir flat_${mode}_$corner.txt]
  foreach line [read_figures $path] {
    switch [lindex $line 0] {
      clock {
        dict set clocks $corner [lindex $line 1] [lrange $line 2 end]
      }
      input {
        dict lappend inputs $corner [lrange $line 1 end]
      }
    }
  }
  if {![dict exists $clocks $corner]} {
    error "$path has no clock"
  }
  set path [file join $timing_dir model_${mode}_$corner.txt]
  foreach line [read_figures $path] {
    if {[lindex $line 0] eq "reference"} {
      dict set model_arrivals $corner [lindex $line 1] [lrange $line 2 3]
    }
  }
}

# Project SDC with its sourced files in line
# Each line is kept with the name of the file that it comes from. A clock's
# reference to the sign-off tool's mean arrival is kept aside, by variable.
set references {}
proc inline {name} {
  global constraints references
  set file [open [file join $constraints $name]]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*set constraints \[file dirname \[info script\]\]\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*source \[file join \$constraints (\S+)\]\s*$} $line -> sourced]} {
      lappend lines {*}[inline $sourced]
      continue
    } elseif {[regexp {^\s*source /opt/signoff/\S+\s*$} $line]} {
      continue
    } elseif {[regexp {(^|[;\[\{])\s*source\s} $line]} {
      error "$name: cannot place in line: $line"
    } elseif {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
      dict set references $variable $clock
      continue
    } elseif {[regexp {mean_clock_arrival|clock_arrival::} $line]} {
      error "$name: cannot resolve: $line"
    }
    lappend lines [list $name $line]
  }
  return $lines
}
set lines [inline $mode.sdc]
if {![dict size $references]} {
  error "$mode.sdc refers to no mean clock arrival"
}

# Port delays as numbers
# A budget counts from the reference register's clock, late for -max and early
# for -min. In the block, a generated clock's port delay already counts from the
# clock at its own source pin. In the top level, every delay counts from the
# clock at the model's pin, and the reference register's clock arrival is the
# one that the session writing the model found, with the block's derate.
proc port_delay {line scope} {
  global references clocks corners model_arrivals early_derate late_derate
  if {![regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) (.*)$} $line -> indent kind variable rest]} {
    return ""
  }
  if {![dict exists $references $variable]} {
    error "unknown clock reference in: $line"
  }
  set clock [dict get $references $variable]
  if {![regexp {^(.*-(max|min) )(-?[0-9.]+)( .*)$} $rest -> head side budget tail]} {
    error "no -max or -min budget in: $line"
  }
  set label [expr {$side eq "max" ? "late" : "early"}]
  set values {}
  foreach corner $corners {
    if {![dict exists $clocks $corner $clock]} {
      error "no figures for $clock at $corner"
    }
    set figures [dict get $clocks $corner $clock]
    if {$scope eq "block"} {
      set arrival [expr {[dict get $figures $label] - [dict get $figures source_$label]}]
    } else {
      if {![dict exists $model_arrivals $corner $clock]} {
        error "no model arrival for $clock at $corner"
      }
      lassign [dict get $model_arrivals $corner $clock] latest earliest
      set arrival [expr {$side eq "max" ? $late_derate * $latest : $early_derate * $earliest}]
    }
    set value [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
    lappend values $corner [format %.1f $value]
  }
  return "${indent}set_${kind}_delay -clock $clock $head\[dict get {$values} \$::island_cwb_corner\]$tail"
}

proc resolve {lines scope} {
  set resolved {}
  foreach entry $lines {
    lassign $entry name line
    set delay [port_delay $line $scope]
    if {$delay ne ""} {
      set line $delay
    } elseif {[regexp {\{\*\}\$} $line]} {
      error "$name: cannot resolve: $line"
    }
    lappend resolved [list $name $line]
  }
  return $resolved
}

proc corner_guard {file} {
  puts $file "if \{!\[info exists ::island_cwb_corner\] || \$::island_cwb_corner ni {slow typical fast}\} \{"
  puts $file "  error \"set island_cwb_corner to slow, typical or fast before reading this file\""
  puts $file "\}"
}

# Block constraints
set path [file join $view_dir island_cwb_$mode.sdc]
set file [open $path w]
puts $file "# Generated by flow/views_sdc.tcl from constraints/$mode.sdc and the flat timing of the routed layout; do not edit"
puts $file ""
puts $file "# Port budgets count from the mean clock arrival at the port registers of this layout, which differs by"
puts $file "# corner. Set island_cwb_corner to slow, typical or fast before reading this file. A delay on clk_half"
puts $file "# counts from that clock at its gate's output, since timers add the gate's insertion delay to it."
corner_guard $file
puts $file ""
puts $file "# The routed block, with every clock propagated"
puts $file "set ::clock_tree_built 1"
set previous ""
set blank 0
foreach entry [resolve $lines block] {
  lassign $entry name line
  set texts [list $line]
  if {$name ne $previous} {
    set texts [list "" $line]
    set previous $name
  }
  foreach text $texts {
    if {[string trim $text] eq ""} {
      if {!$blank} {
        puts $file ""
      }
      set blank 1
    } else {
      puts $file $text
      set blank 0
    }
  }
}
close $file
puts "Block constraints $path"

# Figures that the top level takes from the block's SDC
set uncertainty {}
set derates {}
set top_lines {}
set reset_ports {}
foreach entry $lines {
  lassign $entry name line
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> check value names]} {
    foreach clock $names {
      dict set uncertainty $clock $check $value
    }
  } elseif {[regexp {^set_clock_uncertainty} $line]} {
    error "$name: unknown uncertainty form: $line"
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
    dict set derates $side $value
  } elseif {[regexp {^set_max_delay .*-from \[get_ports (\w+)\]$} $line -> port]} {
    lappend reset_ports $port
  }
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load|set_driving_cell) } $line]} {
    lappend top_lines $line
  }
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
  error "$mode.sdc sets no global early and late derate"
}
set early_derate [dict get $derates early]
set late_derate [dict get $derates late]

# Margin for the derates on the model's setup and hold arcs
# The block's derates move an input's setup and hold requirement by their share
# of the data and capture clock delay, which a nominal check arc cannot carry.
# For each launch clock and clock pin of the model, the worst path of each
# interface gives that share. In the block, the budget's reference arrival
# carries the derate on the clock port's driver, which the top level's budgets
# leave out, so that counts too. A generated clock's port delays earn a common
# clock path credit in the block, which comes off. The share is added to the block's uncertainty of the capture
# clock. With one clock, it goes on the model's clock pin; otherwise it is an
# inter-clock uncertainty.
set margins {}
foreach corner $corners {
  foreach entry [dict get $inputs $corner] {
    set checks [lrange $entry 2 end]
    foreach check {setup hold} {
      if {![dict exists $checks $check]} {
        continue
      }
      lassign [dict get $checks $check] slack launch capture data clock
      set figures [dict get $clocks $corner $capture]
      set pin [dict get $figures master]
      set port_late [dict get $figures port_late]
      set port_early [dict get $figures port_early]
      if {$check eq "setup"} {
        set share [expr {($late_derate - 1) * ($data / $late_derate + $port_late / $late_derate)
          + (1 - $early_derate) * $clock / $early_derate}]
      } else {
        set share [expr {(1 - $early_derate) * ($data / $early_derate + $port_early / $early_derate)
          + ($late_derate - 1) * $clock / $late_derate}]
      }
      if {$launch eq $capture} {
        set share [expr {$share - ([dict get $figures source_late] - [dict get $figures source_early])}]
      }
      if {![dict exists $uncertainty $capture $check]} {
        error "$mode.sdc sets no $check uncertainty on $capture"
      }
      set value [expr {[dict get $uncertainty $capture $check] + $share}]
      set key [list $launch $pin $check]
      if {![dict exists $margins $key $corner] || $value > [dict get $margins $key $corner]} {
        dict set margins $key $corner $value
      }
    }
  }
}

# Top level
set path [file join $view_dir island_cwb_${mode}_top.sdc]
set file [open $path w]
puts $file "# Generated by flow/views_sdc.tcl from constraints/$mode.sdc and the flat timing of the routed layout; do not edit"
puts $file ""
puts $file "# A top level that instantiates the $mode timing model as island_cwb_instance, with ports of the block's"
puts $file "# names. Set island_cwb_corner to slow, typical or fast, to match the model, before reading this file."
corner_guard $file
puts $file "if \{!\[info exists ::island_cwb_instance\]\} \{"
puts $file "  error \"set island_cwb_instance to the model's instance before reading this file\""
puts $file "\}"
puts $file "set block \$::island_cwb_instance"
puts $file ""
puts $file "# Clocks"
puts $file "# They reach the model's clock pins without a driver, so the port budgets below count from the clock"
puts $file "# at those pins."
foreach line $top_lines {
  if {[string match create_clock* $line]} {
    puts $file $line
  }
}
if {[dict exists $uncertainty clk_half]} {
  puts $file ""
  puts $file "# clk_half as the chip sees it, on the South partner's clock, which the top level brings out on a port:"
  puts $file "# clk_core divided by two as it reaches the model. Its rising edges are the clk_core edges that end a"
  puts $file "# cycle with half_phase high."
  puts $file "create_generated_clock -name clk_half -source \[get_ports clk_core\] -master_clock clk_core -edges {1 2 5} \[get_ports clk_half\]"
}
foreach line $top_lines {
  if {[string match set_clock_uncertainty* $line]} {
    puts $file $line
  }
}
puts $file "set_propagated_clock \[all_clocks\]"
puts $file ""
puts $file "# Drivers, loads and derates"
puts $file "# The chip's derate applies to the model's clock-to-output arcs as to any cell, and never to its setup"
puts $file "# and hold arcs, which take the margins below instead."
foreach line $top_lines {
  if {[regexp {^(set_load|set_driving_cell) } $line]} {
    puts $file $line
  }
}
puts $file "set_timing_derate -early $early_derate"
puts $file "set_timing_derate -late $late_derate"
puts $file ""
puts $file "# Margins for the block's derates on the model's setup and hold arcs"
dict for {key values} $margins {
  lassign $key launch pin check
  set numbers {}
  foreach corner $corners {
    if {![dict exists $values $corner]} {
      error "no $check margin for $launch at $pin at $corner"
    }
    lappend numbers $corner [format %.1f [dict get $values $corner]]
  }
  if {$launch eq $pin} {
    puts $file "set_clock_uncertainty -$check \[dict get {$numbers} \$::island_cwb_corner\] \[get_pins \$block/$pin\]"
  } else {
    puts $file "set_clock_uncertainty -$check \[dict get {$numbers} \$::island_cwb_corner\] -from \[get_clocks $launch\] -to \[get_clocks $pin\]"
  }
}
if {[llength $reset_ports]} {
  puts $file ""
  puts $file "# Resets"
  puts $file "# Each reset is asynchronous and enters a synchronizer on the block, which bounds its own wire to it."
  puts $file "# The model's arc from the pin stands for that bound and cannot be timed against a chip clock."
  puts $file "set_false_path -from \[get_ports {$reset_ports}\]"
}
if {[dict exists $uncertainty clk_half]} {
  puts $file ""
  puts $file "# South"
  puts $file "# The model's South arcs refer to clk_core, since clk_half is made inside the block, and a South"
  puts $file "# transfer takes two clk_core cycles, from one clk_half edge to the next. The hold checks go back to"
  puts $file "# the edge that the transfer starts from."
  puts $file "set south_inputs \[get_pins -filter \"direction == input\" \$block/s_*\]"
  puts $file "set south_outputs \[get_pins -filter \"direction == output\" \$block/s_*\]"
  puts $file "set_multicycle_path -setup -end 2 -through \$south_inputs -to \[get_clocks clk_core\]"
  puts $file "set_multicycle_path -hold -end 1 -through \$south_inputs -to \[get_clocks clk_core\]"
  puts $file "set_multicycle_path -setup -start 2 -from \[get_clocks clk_core\] -through \$south_outputs"
  puts $file "set_multicycle_path -hold -start 1 -from \[get_clocks clk_core\] -through \$south_outputs"
}
puts $file ""
puts $file "# Port budgets, counted from the clock at the model's pins"
set title 1
set blank 0
foreach entry [resolve $lines top] {
  lassign $entry name line
  if {![string match ports_* $name]} {
    continue
  }
  if {$title} {
    set title 0
    continue
  }
  if {[string trim $line] eq ""} {
    if {!$blank} {
      puts $file ""
    }
    set blank 1
  } else {
    puts $file $line
    set blank 0
  }
}
close $file
puts "Top-level constraints $path"
