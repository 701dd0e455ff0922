# Clock path cells in SLVT before the tree

# The RTL names the kit's clock mux and clock gate cells in RVT. On the first full
# pass the clk_core mux took 92 ps at SS and the clk_half gate 62 ps, and every
# ICGx1 drove its subtree's first buffer with a slow edge. The flow chooses the
# threshold voltage, as it does for the logic: the muxes' AO22 cells and every clock
# gate become SLVT, and the gates ICGx2.
set block [ord::get_db_block]
set db [ord::get_db]
set swaps {AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $swaps $name]} {
    continue
  }
  # Only cells on a clock: the mux gates and the clock gates
  if {[string match AO22* $name] && ![string match *clock_mux* [$inst getName]]} {
    continue
  }
  set master [$db findMaster [dict get $swaps $name]]
  if {$master eq "NULL"} {
    utl::error FLW 1020 "Cell [dict get $swaps $name] is not in the loaded libraries."
  }
  $inst swapMaster $master
  dict incr swapped $name
}
foreach {from to} $swaps {
  if {![dict exists $swapped $from]} {
    utl::error FLW 1021 "No $from on a clock path was found to swap."
  }
  utl::info FLW 1022 "[dict get $swapped $from] $from swapped for $to."
}
