source flow/open_corners.tcl
source flow/reports.tcl

read_db $::env(CLOCKED)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
# The route goes on past overflow, so that detailed routing shows where and how far the
# floorplan falls short.
global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
file delete $results/route_global.txt
report_corners $results/route_global.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -case_ports -max_utilization $tree_repair_utilization
# Setup repair changes only the cells of failing paths: a full repair rebuilt cones of logic
# for five failing endpoints and added 5% to the partition's area.
repair_timing -few_cells -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $tree_repair_utilization
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $results/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $results/route_global.txt
save_stage route_global

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair on ASAP7.
if {[lp::antenna_rules]} {
    repair_antennas -ratio_margin 30
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_time_limit $route_time_limit
save_stage route_detailed

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin

save_stage routed

# REPORTS
extract_parasitics -for_timing
report_checks -path_delay max -format full_clock_expanded -digits 1 > $results/route_timing.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $results/route_timing.txt
file delete $results/route_summary.txt
report_corners $results/route_summary.txt
report_clock_sinks $results/route_summary.txt
report_design_area >> $results/route_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $results/route_summary.txt
report_wire_length -summary >> $results/route_summary.txt
set summary [open $results/route_summary.txt a]
puts $summary "router violations [detailed_route_num_drvs]"
puts $summary "wiring faults [check_wiring]"
puts $summary "antenna violations [ant::antenna_violation_count]"
close $summary
drt::check_drc -output_file $results/route_check_drc.rpt
report_cell_usage > $results/route_cells.txt
