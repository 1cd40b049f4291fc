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
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE RELEASED TOP
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driver"
}

# The net that drives a net through any chain of buffers.
proc source_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {![is_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# A net and every net below it in its tree of buffers.
proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
        lappend nets {*}[buffer_tree [[[$iterm getInst] findITerm Y] getNet]]
    }
    return $nets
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] has no output"
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# In release 1.3 each committed register and the commit toggle take D = AO32(enable, not both
# in reset, next value; Q, not enable). The enable is AO21(axi_in_reset, core_in_reset,
# commit_write), where commit_write is the decoded write of CONTROL with bit 0 set. A few
# registers take commit_write itself into their AO32. The AXI reset's in-reset net is the one
# that the synchronizer's second stage reaches through one gate.
set toggle [find_inst "u_register_block.commit_toggle\$_DFFE_PP_"]
set axi_sync [find_inst "u_axi_reset_sync.second\$_DFF_PN0_"]
set sync_n [[$axi_sync findITerm QN] getNet]

set next_state [driver_of [source_net [[$toggle findITerm D] getNet]]]
if {![string match AO32* [[$next_state getMaster] getName]]} {
    error "eco: [$next_state getName] drives the commit toggle, not an AO32"
}
set enable ""
foreach pin {A1 A2 A3 B1 B2} {
    set gate [driver_of [source_net [[$next_state findITerm $pin] getNet]]]
    if {[string match AO21* [[$gate getMaster] getName]]} { set enable $gate }
}
if {$enable eq ""} { error "eco: no AO21 enable in front of [$next_state getName]" }

set axi_in_reset ""
foreach pin {A1 A2} {
    set net [source_net [[$enable findITerm $pin] getNet]]
    foreach iterm [[driver_of $net] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $sync_n} { set axi_in_reset $net }
    }
}
if {$axi_in_reset eq ""} { error "eco: [$enable getName] does not take the AXI reset" }
set commit_write [[$enable findITerm B] getNet]
if {[source_net $commit_write] ne $commit_write} { error "eco: [$commit_write getName] comes through buffers" }
set decode [driver_of $commit_write]

# Every load of commit_write must feed the committed configuration or the toggle alone.
foreach iterm [loads_of $commit_write] {
    set gate [$iterm getInst]
    foreach load [loads_of [output_net $gate]] {
        set name [[$load getInst] getName]
        if {$gate eq $enable} continue
        if {![string match "u_register_block.commit*" $name] || [[$load getMTerm] getName] ne "D"} {
            error "eco: [$commit_write getName] reaches $name through [$gate getName]"
        }
    }
}

# The AXI reset released: an inverter of axi_in_reset, or any buffer below it. The net whose
# driver is nearest the decode is taken.
set released ""
set best 1e12
foreach iterm [loads_of $axi_in_reset] {
    set gate [$iterm getInst]
    if {![string match INV* [[$gate getMaster] getName]]} continue
    foreach net [buffer_tree [output_net $gate]] {
        set gap [distance [driver_of $net] $decode]
        if {$gap < $best} {
            set best $gap
            set released $net
        }
    }
}
if {$released eq ""} { error "eco: no inverter of [$axi_in_reset getName]" }
set loads {}
foreach iterm [$commit_write getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
puts "eco: commit enable [$enable getName], commit_write [$commit_write getName] from [$decode getName]\
    [[$decode getMaster] getName] with [llength $loads] loads, axi_in_reset [$axi_in_reset getName],\
    released [$released getName] from [[driver_of $released] getName],\
    [format %.1f [expr {$best / double($dbu)}]] um away"

# EDIT
# An AND2 after the decode gates commit_write with the released AXI reset, and takes over
# every load of commit_write, so a write whose response the AXI reset drops commits nothing.
global_route -start_incremental
set fire [odb::dbNet_create $block eco3_commit_fire]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] u_eco3_commit_fire]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $fire
}
[$gate findITerm A] connect $commit_write
[$gate findITerm B] connect $released
[$gate findITerm Y] connect $fire
set touched [list $commit_write $released $fire]
puts "eco: [llength $loads] loads of [$commit_write getName] moved to [$fire getName],\
    which u_eco3_commit_fire drives from [$commit_write getName] and [$released getName]"
global_connect

# PLACEMENT
# The gate starts at the decode and is legalized with every start cell locked. Fill is taken
# out first and put back after routing.
remove_fillers
$gate setLocation {*}[$decode getLocation]
$gate setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
    if {$inst eq $gate || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
lassign [$gate getLocation] x y
puts "eco: u_eco3_commit_fire at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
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

# CHECK OF THE TOUCHED NETS, THE CROSSINGS AND THE RESET
# Every path through a touched net, and the worst path each way between clk and axi_clk under
# the skew budget, must meet setup and hold with the flow's margins, or the stage stops.
extract_parasitics -for_timing
set failures {}
set report [open $results/eco3_paths.txt w]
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
foreach delay {max min} {
    report_checks -path_delay $delay -through [get_pins u_eco3_commit_fire/Y] -format full_clock_expanded -digits 1 \
        >> $results/eco3_timing.txt
}
# No pin of a touched net may pass its slew limit, with the scan ports free.
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -violators > $results/eco3_slew.txt
set_case_analysis 0 [get_ports $repair_free_ports]
set touched_names [lmap net $touched { $net getName }]
set file [open $results/eco3_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} continue
    if {[get_full_name $net] in $touched_names} { lappend failures "$pin over its slew limit" }
}
close $file
# RESET ASSERTION
# The assertion reaches the logic through the synchronizers' clear pins, whose arcs timing
# leaves out by default. Timed through them, each reset must meet the constraints' bounds, and
# axi_rst_n must reach every committed register within reset_lead of the axi_clk edge at the
# pin, capture latency and setup counted, so that a reset asserted at the clk edge before, or
# earlier, drops the whole commit. Nearer the edge the commit can be made or dropped register
# by register.
set reset_lead [expr {[info exists ::env(RESET_LEAD)] ? $::env(RESET_LEAD) : 900}]
set committed [get_pins {u_register_block.commit_toggle*/D u_register_block.committed_*/D}]
set ::sta_preset_clear_arcs_enabled 1
set reset_report [open $results/eco3_paths.txt a]
foreach port {rst_n axi_rst_n} {
    foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1] {
        set slack [get_property $path slack]
        puts $reset_report [format "%-40s %s %8.1f ps" "$port through the clear pins" max $slack]
        if {$slack < 0} { lappend failures "$port through the clear pins misses its bound by [format %.1f [expr {-$slack}]] ps" }
    }
}
set_max_delay $reset_lead -from [get_ports axi_rst_n] -to $committed
set paths [find_timing_paths -path_delay max -from [get_ports axi_rst_n] -to $committed -group_path_count 1]
if {[llength $paths] == 0} {
    lappend failures "no timed path from axi_rst_n to the committed registers"
}
foreach path $paths {
    set slack [get_property $path slack]
    puts $reset_report [format "%-40s %s %8.1f ps, bound %d ps" "axi_rst_n to the committed registers" max $slack $reset_lead]
    if {$slack < 0} { lappend failures "axi_rst_n reaches the committed registers [format %.1f [expr {-$slack}]] ps late" }
}
close $reset_report
report_checks -path_delay max -from [get_ports axi_rst_n] -to $committed -format full_clock_expanded -digits 1 \
    > $results/eco3_reset.txt
set ::sta_preset_clear_arcs_enabled 0

if {[llength $failures]} { error "eco: paths fail: [join $failures {; }]" }
puts "eco: every path through the [llength $touched] touched nets, from axi_rst_n and between the clocks meets its margins"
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
