source flow/open_corners.tcl
source flow/reports.tcl

read_db $::env(PLACED)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREE
# The builder hangs each clock pin of a bank on a leaf buffer of its own inside the register
# tree, so the banks are clocked with their flops and need no tree of their own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr none

# PORT BUDGETS
# The constraints are read again with the tree in place, so that the port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
file delete $results/cts_tree.txt
report_clock_sinks $results/cts_tree.txt
report_corners $results/cts_tree.txt

# REPAIR
repair_design -case_ports -max_utilization $tree_repair_utilization
# Setup repair changes only the cells of failing paths: a full repair rebuilt cones of logic
# for five failing endpoints and added 5% to the partition's area.
repair_timing -few_cells -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $tree_repair_utilization
repair_design -case_ports -max_utilization $tree_repair_utilization
detailed_placement
check_placement

# CLOCK TRUNKS
# Every clock net that drives no register or macro is a trunk net, kept on the clock layers
# at double width and spacing.
create_ndr -name clock_trunk \
    -width [list M1:M4 *1 [string map {- :} $clock_layers] *$clock_trunk_width] \
    -spacing [list M1:M4 *1 [string map {- :} $clock_layers] *$clock_trunk_width]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
            set leaf 1
            break
        }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $clock_layers [get_nets [$net getName]]
    incr trunks
}
puts "cts: $trunks trunk nets on $clock_layers"
save_stage cts

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1 > $results/cts_timing.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $results/cts_timing.txt
file delete $results/cts_summary.txt
report_corners $results/cts_summary.txt
report_clock_sinks $results/cts_summary.txt
report_design_area >> $results/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $results/cts_summary.txt
report_cts -out_file $results/cts_report.txt
report_cell_usage > $results/cts_cells.txt
