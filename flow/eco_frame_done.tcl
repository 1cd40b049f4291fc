source flow/open_corners.tcl
source flow/reports.tcl

read_db $::env(START)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]

# NETS OF THE RELEASED TOP
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net that drives a net through any chain of buffers.
proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# The input pins that a net reaches through any tree of buffers.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driver"
}

# The toggle's next state in release 1.2 is D = XNOR(P, Q), with P = NOR(frame_done_n,
# core_in_reset), the enable, and Q = AO21(axi_in_reset, core_in_reset, toggle_n), which
# clears the toggle while both resets are asserted and holds it otherwise. P is found from the
# XNOR in front of D as the input that the frame_done flop reaches.
set toggle [find_inst "u_working_config.frame_toggle\$_DFFE_PP_"]
set done [find_inst "u_ghost_formatter.u_formatter.frame_done\$_SDFF_PP0_"]
set toggle_n [[$toggle findITerm QN] getNet]
set done_n [[$done findITerm QN] getNet]

set xnor [driver_of [source_net [[$toggle findITerm D] getNet]]]
if {![string match XNOR2* [[$xnor getMaster] getName]]} { error "eco: [$xnor getName] drives the toggle, not an XNOR2" }
set nor ""
set hold ""
foreach pin {A B} {
    set gate [driver_of [[$xnor findITerm $pin] getNet]]
    switch -glob [[$gate getMaster] getName] {
        NOR2* { set nor $gate }
        AO21* { set hold $gate }
    }
}
if {$nor eq "" || $hold eq ""} { error "eco: [$xnor getName] is not fed by a NOR2 and an AO21" }
set enable_pin ""
foreach pin {A B} {
    if {[[source_net [[$nor findITerm $pin] getNet]] getName] eq [[source_net $done_n] getName]} { set enable_pin $pin }
}
if {$enable_pin eq ""} { error "eco: [$nor getName] does not take frame_done" }
set reset_pin [$nor findITerm [expr {$enable_pin eq "A" ? "B" : "A"}]]
set core_in_reset [source_net [$reset_pin getNet]]
set hold_inputs [list [source_net [[$hold findITerm A1] getNet]] [source_net [[$hold findITerm A2] getNet]]]
set core_index [lsearch -exact $hold_inputs $core_in_reset]
if {$core_index < 0} { error "eco: [$hold getName] and [$nor getName] take different core resets" }
set axi_in_reset [lindex $hold_inputs [expr {1 - $core_index}]]
if {[source_net [[$hold findITerm B] getNet]] ne [source_net $toggle_n]} { error "eco: [$hold getName] does not hold the toggle" }

# Both resets asserted: an AND2 of the same two nets, made for the committed configuration's
# clear. The one nearest the NOR is taken.
lassign [$nor getLocation] nor_x nor_y
set both ""
set best 1e12
foreach iterm [loads_of $axi_in_reset] {
    set gate [$iterm getInst]
    if {![string match AND2* [[$gate getMaster] getName]]} continue
    set other [$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    if {[source_net [$other getNet]] ne $core_in_reset} continue
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $nor_x) + abs($y - $nor_y)}]
    if {$distance < $best} {
        set best $distance
        set both $gate
    }
}
if {$both eq ""} { error "eco: no AND2 of [$axi_in_reset getName] and [$core_in_reset getName]" }
set both_net [[$both findITerm Y] getNet]
set reset_net [$reset_pin getNet]
puts "eco: toggle enable [$nor getName] [[$nor getMaster] getName], frame_done on $enable_pin,\
    core reset [$reset_net getName]; both resets [$both_net getName] from [$both getName],\
    [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"

# EDIT
# The NOR's core reset input moves to the both-resets net, so P = frame_done & !(both in reset).
# While both resets are asserted Q is 1 and D = P = 0, as before. Otherwise Q = toggle_n and
# D = toggle ^ frame_done, whatever rst_n is. The AND2 drives an INVx8 beside it, and with the
# 28 um to the NOR as well it reached the NOR at 91.7 ps against the 90 ps limit at SS (run
# 113), so a buffer next to the AND2 drives the new branch. No start cell is moved or resized.
global_route -start_incremental
set reset_net [$reset_pin getNet]
set branch [odb::dbNet_create $block eco2_both_reset]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] u_eco2_both_reset]
[$buffer findITerm A] connect $both_net
[$buffer findITerm Y] connect $branch
$reset_pin disconnect
$reset_pin connect $branch
set touched [list $reset_net $both_net $branch]
puts "eco: [$nor getName]/[[$reset_pin getMTerm] getName] moved from [$reset_net getName] to [$branch getName],\
    which u_eco2_both_reset drives from [$both_net getName]"
global_connect

# PLACEMENT
# The buffer starts at the AND2 and is legalized with every start cell locked. Fill is taken
# out first and put back after routing.
remove_fillers
$buffer setLocation {*}[$both getLocation]
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
    if {$inst eq $buffer || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
lassign [$buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
puts "eco: u_eco2_both_reset at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
check_placement
write_verilog $results/eco_place.v
save_stage eco_1_edit

# ROUTING OF THE TOUCHED NETS
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] net(s) routed again: [lmap net $touched { $net getName }]"
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit
save_stage eco_2_route

# CHECK OF THE TOUCHED NETS AND THE CROSSINGS
# Every path through a touched net, and the worst path each way between clk and axi_clk under
# the skew budget, must meet setup and hold with the flow's margins, or the stage stops.
extract_parasitics -for_timing
set failures {}
set report [open $results/eco2_paths.txt w]
proc check_paths {label args} {
    global setup_margin hold_margin failures report
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
            set slack [get_property $path slack]
            puts $report [format "%-40s %s %8.1f ps" $label $delay $slack]
            if {$slack < $margin} { lappend failures "$label $delay slack [format %.1f $slack] ps" }
        }
    }
}
foreach net $touched {
    check_paths [$net getName] -through [get_pins -of_objects [get_nets [$net getName]]]
}
set clk_registers [all_registers -clock clk]
set axi_registers [all_registers -clock axi_clk]
check_paths "clk to axi_clk" -from $clk_registers -to $axi_registers
check_paths "axi_clk to clk" -from $axi_registers -to $clk_registers
close $report
report_checks -path_delay max -through [get_pins [$nor getName]/Y] -format full_clock_expanded -digits 1 \
    > $results/eco2_timing.txt
report_checks -path_delay min -through [get_pins [$nor getName]/Y] -format full_clock_expanded -digits 1 \
    >> $results/eco2_timing.txt
foreach {from to} [list $clk_registers $axi_registers $axi_registers $clk_registers] {
    foreach delay {max min} {
        report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1 \
            >> $results/eco2_timing.txt
    }
}
# No pin of a touched net may pass its slew limit, with the scan ports free.
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -violators > $results/eco2_slew.txt
set_case_analysis 0 [get_ports $repair_free_ports]
set touched_names [lmap net $touched { $net getName }]
set file [open $results/eco2_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} continue
    if {[get_full_name $net] in $touched_names} { lappend failures "$pin over its slew limit" }
}
close $file
if {[llength $failures]} { error "eco: paths fail: [join $failures {; }]" }
puts "eco: every path through the [llength $touched] touched nets and between the clocks meets its margins"
save_stage eco_3_check

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage final
write_verilog $results/final.v

# REPORTS
write_spef $results/final.spef
report_checks -path_delay max -format full_clock_expanded -digits 1 > $results/eco_timing.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $results/eco_timing.txt
file delete $results/eco_summary.txt
report_corners $results/eco_summary.txt
report_clock_sinks $results/eco_summary.txt
report_design_area >> $results/eco_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $results/eco_summary.txt
drt::check_drc -output_file $results/eco_check_drc.rpt
set report [open $results/eco_check_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
set summary [open $results/eco_summary.txt a]
puts $summary "router markers $markers"
puts $summary "wiring faults [check_wiring]"
puts $summary "cells added 1"
close $summary
report_cell_usage > $results/eco_cells.txt
