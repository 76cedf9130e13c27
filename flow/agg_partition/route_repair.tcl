# Timing is not repaired on the global routes, but slew and load limits are
# mended here, where the wire of each net is known. Only cells that repair
# touched move, and only their nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
