# Final figures from the extracted parasitics

# The stock report reads the SPEF once, for one corner only, which left fast-corner
# hold a few ps off. It is read again for each corner.
foreach corner [sta::get_scenes] {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage 6_final
