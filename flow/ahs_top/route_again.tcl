# global route again
# The incremental routes after the repairs take three passes at most, and they left about 40 tracks
# of overflow where the first route had left 12. The whole design is routed again with the full
# count of passes before detailed routing, and congestion_final.rpt lists what overflow remains.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW_DIR)/clock_report.tcl
