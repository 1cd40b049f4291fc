source flow/open_corners.tcl

read_db $::env(START)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $::env(SPEF)

source flow/commit_decider.tcl
set failures [check_commit_decider $results/commit_decider.txt $::env(COMMIT_WINDOW)]
set report [open $results/commit_decider.txt]
puts -nonewline [read $report]
close $report
foreach failure $failures { puts "COMMIT FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "COMMIT PASS: one register decides each commit, and the commit follows s_axi_bvalid outside $::env(COMMIT_WINDOW) ps"
