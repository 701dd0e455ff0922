# SRAM clock pins and the clk_half gate before the tree

# The tree builder gives macro clock pins a macro tree of their own, which clocked
# SRAMs well before the registers. Their pins are taken off the clock here and
# hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 1001 "No SRAM clock pin was found to detach."
}
utl::info FLW 1002 "Detached [llength $::sram_clock_pins] SRAM clock pins for the tree."

# The net that feeds the clk_half gate is the clk_core root.
set half_source [get_property [get_clocks clk_half] sources]
set half_gate [$block findInst [get_full_name [get_cells -of_objects $half_source]]]
set ::clock_root_net [[[$half_gate findITerm CLK] getNet] getName]
utl::info FLW 1003 "clk_core root net is $::clock_root_net."
