# Scan chains

set block [ord::get_db_block]
set core_chains 14
set nbr_chains 2
set reset_ports {rst_core_n rst_nbr_n}
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]

# Release pass-through registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock ports behind a clock net
# Clock gates are passed from GCLK to CLK only, and clock muxes through every
# input.
proc clock_ports {net} {
  set key [$net getName]
  if {[info exists ::scan_clock_ports($key)]} {
    return $::scan_clock_ports($key)
  }
  set ports {}
  set port [input_port_of $net]
  set driver [driver_of $net]
  if {$port ne ""} {
    set ports [list $port]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      utl::error FLW 950 "Clock net $key is driven by register [$inst getName]."
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      if {[$iterm getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$iterm getNet]]
      }
    }
  }
  set ::scan_clock_ports($key) [lsort -unique $ports]
  return $::scan_clock_ports($key)
}

# Port behind a net through buffers and inverters only
proc buffered_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by domain
set domains [dict create core {} nbr {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  if {"clk_nbr" in $ports} {
    dict lappend domains nbr $inst
  } elseif {"clk_core" in $ports} {
    dict lappend domains core $inst
  } else {
    utl::error FLW 951 "Register [$inst getName] has no functional clock ($ports)."
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [buffered_port $data] in $reset_ports} {
    lappend first_stages $inst
  }
}

# Register behind a net through buffers and inverters, with no other load
# Scan inputs do not count as loads.
proc sole_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : "NULL"}]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      return NULL
    }
    set net [[lindex $outputs 0] getNet]
  }
  return NULL
}

# Synchronizer pairs
# A reset synchronizer's first stage is always followed by its second stage, so
# that it feeds nothing else and no chain ends on it.
set second_stage [dict create]
foreach first $first_stages {
  set second [sole_register [[$first findITerm QN] getNet]]
  if {$second eq "NULL"} {
    utl::error FLW 952 "Synchronizer stage [$first getName] does not feed exactly one register."
  }
  dict set second_stage [$first getName] $second
}

# Chain units
proc chain_units {registers second_stage} {
  set seconds {}
  dict for {first second} $second_stage {
    lappend seconds [$second getName]
  }
  set units {}
  foreach inst $registers {
    if {[$inst getName] in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $second_stage [$inst getName]]} {
      lappend units [list $x $y [list $inst [dict get $second_stage [$inst getName]]]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

# Chain order
# The units are cut into vertical strips of equal count from West to East. Each
# strip's chain runs South along its West half and back North along its East half,
# so both of its ends lie near the scan pins in the middle of the North edge.
proc strip_chains {units count} {
  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $units [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set chain {}
    foreach unit [concat $down $up] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat \
  [strip_chains [chain_units [dict get $domains core] $second_stage] $core_chains] \
  [strip_chains [chain_units [dict get $domains nbr] $second_stage] $nbr_chains]]

# Port buffer beside a pin
proc port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitching
# Port buffering ran before this point, so the scan ports get buffers of their own.
set index 0
foreach chain $chains {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 953 "The block has no scan_in\[$index\] or scan_out\[$index\]."
  }
  if {[llength $chain] == 0} {
    utl::error FLW 954 "Scan chain $index is empty."
  }

  set input_buffer [port_buffer "scan_in_buffer_$index" $buffer_master $input_port]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [$input_buffer findITerm Y]
  set link [odb::dbNet_create $block "scan_in_${index}_buffered"]
  $previous connect $link

  foreach inst $chain {
    [$inst findITerm SI] connect [$previous getNet]
    set previous [$inst findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
  }

  set tie_net [$output_port getNet]
  $output_port disconnect
  set tie [driver_of $tie_net]
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  set output_buffer [port_buffer "scan_out_buffer_$index" $buffer_master $output_port]
  [$output_buffer findITerm A] connect [$previous getNet]
  set output_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
  [$output_buffer findITerm Y] connect $output_net
  $output_port connect $output_net
  incr index
}

# Chain check
proc check_chains {core_chains nbr_chains} {
  set block [ord::get_db_block]
  set seen [dict create]
  set total [expr {$core_chains + $nbr_chains}]
  for {set index 0} {$index < $total} {incr index} {
    set net ""
    foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "A"} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$net eq ""} {
      utl::error FLW 959 "scan_in\[$index\] has no buffer."
    }
    set domain ""
    set length 0
    while {1} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        utl::error FLW 960 "Chain $index forks at net [$net getName]."
      }
      set inst [lindex $next 0]
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 961 "Register [$inst getName] is on chain $index and chain [dict get $seen [$inst getName]]."
      }
      dict set seen [$inst getName] $index
      set ports [clock_ports [[$inst findITerm CLK] getNet]]
      set here [expr {"clk_nbr" in $ports ? "nbr" : "core"}]
      if {$domain ne "" && $here ne $domain} {
        utl::error FLW 962 "Chain $index mixes the $domain and $here domains at [$inst getName]."
      }
      set domain $here
      if {$index < $core_chains && $domain ne "core" || $index >= $core_chains && $domain ne "nbr"} {
        utl::error FLW 963 "Chain $index holds $domain registers."
      }
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    set end [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$end eq "NULL" || [[[$end getInst] findITerm A] getNet] ne $net} {
      utl::error FLW 964 "Chain $index does not reach scan_out\[$index\]."
    }
    utl::info FLW 965 "Scan chain $index: $length registers ($domain)."
  }

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      utl::error FLW 966 "Register [$inst getName] is on no chain."
    }
  }
  foreach first $::scan_first_stages {
    set output [[[$block findInst $first] findITerm QN] getNet]
    set scan_load {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan_load $iterm
      }
    }
    if {$scan_load eq ""} {
      utl::error FLW 967 "Synchronizer stage $first feeds no scan input."
    }
    set second [$scan_load getInst]
    if {[sole_register $output] ne $second} {
      utl::error FLW 968 "Synchronizer stage $first feeds more than its second stage [$second getName]."
    }
  }
}

set ::scan_first_stages {}
foreach first $first_stages {
  lappend ::scan_first_stages [$first getName]
}
check_chains $core_chains $nbr_chains

# Spare cells
source [file join [file dirname [info script]] spare_cells.tcl]
