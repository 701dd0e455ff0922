# Before the tree: clock path cells, then the SRAM clock pins
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] sram_clocks_detach.tcl]
