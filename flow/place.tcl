source flow/open.tcl

read_db $::env(FLOORPLAN)
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 2_1_global

# SCAN CHAINS
source flow/scan_stitch.tcl
save_stage 2_2_scan
source flow/checks.tcl
write_verilog $results/gplace.v

# REPAIR
# Slew, load and fanout first, then setup against the ideal clock, then the limits again
# for the cells that setup repair added. The functional constraints hold scan_en at 0, so
# its net is buffered only with -case_ports.
# Repair stops at the level's utilization cap, so that a design that misses by far shows its
# paths instead of filling the rows with buffers.
estimate_parasitics -placement
repair_design -case_ports -max_utilization $repair_utilization
repair_timing -setup -max_utilization $repair_utilization
repair_design -case_ports -max_utilization $repair_utilization

# DETAILED PLACEMENT
# Legalizing moves cells by up to ten microns, which can stretch a weak driver's wire past
# the slew limit, so the limits are repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design -case_ports -max_utilization $repair_utilization
detailed_placement
check_placement
save_stage place
write_verilog $results/place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1 > $results/place_timing.txt
report_worst_slack -max -digits 1 > $results/place_summary.txt
report_tns -max -digits 1 >> $results/place_summary.txt
report_worst_slack -min -digits 1 >> $results/place_summary.txt
report_design_area >> $results/place_summary.txt
set summary [open $results/place_summary.txt a]
puts $summary "slew violations [sta::max_slew_violation_count]"
puts $summary "capacitance violations [sta::max_capacitance_violation_count]"
puts $summary "fanout violations [sta::max_fanout_violation_count]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $results/place_summary.txt
report_cell_usage > $results/place_cells.txt
