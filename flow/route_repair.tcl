# Slew and capacitance repair on global-route parasitics, then the figures
# The stock repair after global routing stays off (SKIP_INCREMENTAL_REPAIR), because its timing
# repair would see both corners in one session. Its design repair alone adds no hold buffer, and
# it mends nets that placement parasitics underrate. On the first routed layout of release 1.4 a
# BUFx6f in SLVT drove 51 scan-enable pins at 0.37 ns at SS, over Liberty's 0.32 ns, which no
# threshold swap in the ECO could mend.
estimate_parasitics -global_routing
repair_design_helper

# Moved and new cells are placed legally and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] route_report.tcl]
