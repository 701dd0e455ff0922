# SRAM clock gates and the clk_half gate before the tree

# The tree builder gives macro clock pins a macro tree of their own, which clocked
# SRAMs well before the registers. Each SRAM clock pin is driven by a clock gate of
# its own port (cwb_sram), so the gates' clock pins are taken off the clock here,
# and the gates are hung on the register tree beside their SRAM once it is built.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gclk_net [$iterm getNet]
    set gate {}
    foreach driver [$gclk_net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 1000 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [[$gate_clock getNet] getName]]
    $gclk_net setSigType CLOCK
    $gate_clock disconnect
  }
}
if {[llength $::sram_clock_gates] == 0} {
  utl::error FLW 1001 "No SRAM clock gate was found to detach."
}
utl::info FLW 1002 "Detached [llength $::sram_clock_gates] SRAM clock gates for the tree."

# The net that feeds the clk_half gate is the clk_core root.
set half_source [get_property [get_clocks clk_half] sources]
set half_gate [$block findInst [get_full_name [get_cells -of_objects $half_source]]]
set ::clock_root_net [[[$half_gate findITerm CLK] getNet] getName]
utl::info FLW 1003 "clk_core root net is $::clock_root_net."
