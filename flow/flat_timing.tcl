source flow/settings/kit.tcl
source flow/settings/greywacke.tcl
set corner $::env(CORNER)
set report $::env(REPORT)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lib [kit_liberty $corner $layout_vts] { read_liberty $lib }
read_liberty $regfile_lib

# NETLISTS
# The partition's routed netlist takes the place of its timing view, so every partition
# register is timed with the top's clock tree and its own.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier greywacke

# PARASITICS
read_spef $::env(TOP_SPEF)
set instances {}
foreach inst [dict keys $partitions] {
    read_spef -path $inst $::env(BLOCK_SPEF)
    lappend instances $inst
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
set out [open $report w]
puts $out "corner $corner, partitions [join $instances { }]"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
