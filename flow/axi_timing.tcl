# Timing of the AXI4-Lite side of a top, flat, at one corner in one mode: the worst setup and
# hold slack of each response port and of the register block's paths, each group on one line.
# Written for ECO 1, to set the edited top beside release 1.1's (make eco-axi-timing).
source flow/flat_load.tcl

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "unconstrained" }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack eq ""} { return "unconstrained" }
    return [format "%.1f" $slack]
}

set axi_registers [all_registers -clock axi_clk]
set clk_registers [all_registers -clock clk]
set out [open $::env(REPORT) w]
puts $out "# $::env(LABEL) $::env(MODE) $corner: group, setup slack (ps), hold slack (ps)"
foreach port {s_axi_bresp[1] s_axi_rresp[1] s_axi_bresp[0] s_axi_rresp[0] s_axi_bvalid s_axi_rvalid} {
    set pin [get_ports $port]
    puts $out [format "%-40s %14s %14s" "to $port" [worst max -to $pin] [worst min -to $pin]]
}
set outputs [get_ports s_axi_* -filter "direction == output"]
set inputs [get_ports s_axi_* -filter "direction == input"]
foreach {label args} [list \
    "to every s_axi output" [list -to $outputs] \
    "from every s_axi input" [list -from $inputs] \
    "axi_clk register to axi_clk register" [list -from $axi_registers -to $axi_registers] \
    "axi_clk register to clk register" [list -from $axi_registers -to $clk_registers] \
    "clk register to axi_clk register" [list -from $clk_registers -to $axi_registers]] {
    puts $out [format "%-40s %14s %14s" $label [worst max {*}$args] [worst min {*}$args]]
}
close $out
