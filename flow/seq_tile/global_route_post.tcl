# ==========================================================================
# global_route_post.tcl : scan hop hold repair, then the stage report
# ==========================================================================

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
unset_disable_timing -from CLK -to SI $scan_flops

global_route -start_incremental
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
estimate_parasitics -global_routing

source $::env(FLOW_COMMON)/grt_report.tcl
