source flow/timing_report.tcl
source flow/flat_load.tcl

# The first timing update prints its warnings here, ahead of the reports.
report_worst_slack -max -digits 1

puts [report_grade $::env(REPORT) "flat $::env(MODE) $corner" $::env(CHECKS) \
    "partitions [join $instances { }] from their netlists and parasitics"]
