# Connectivity of a netlist for eco/netlist_patch.py: one line per cell, cell pin and port

if {[info exists ::env(DUMP_ODB)]} {
  read_db $::env(DUMP_ODB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Cells with signal pins, and their connections
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_name -
    } else {
      set net_name [$net getName]
    }
    lappend lines "P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net_name"
  }
  if {[llength $lines] == 0} {
    continue
  }
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
  puts $out [join $lines \n]
}

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
