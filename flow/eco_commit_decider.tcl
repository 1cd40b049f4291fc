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
set db [ord::get_db]

# NETS OF RELEASE 1.4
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

proc source_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {![is_buffer $driver]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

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

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Release 1.4 gates the decoded write of CONTROL (commit_write) with the released AXI reset
# in one AND2, whose output enables the committed configuration and the commit toggle. The
# AXI reset's in-reset net comes from an OA21 of the synchronizer's second stage, QN, and the
# test bypass: in_reset = (A1 | A2) & QN.
set fire_gate [find_inst u_eco3_commit_fire]
set fire [pin_net $fire_gate Y]
set commit_write [pin_net $fire_gate A]
set decode [driver_of $commit_write]
if {![string match AND5* [[$decode getMaster] getName]]} { error "eco: commit_write comes from [$decode getName]" }
set enable_loads {}
foreach iterm [$fire getITerms] {
    if {![$iterm isOutputSignal]} { lappend enable_loads $iterm }
}
foreach iterm $enable_loads {
    set gate [$iterm getInst]
    if {![regexp {^(AO21|AO32)} [[$gate getMaster] getName]]} { error "eco: [$fire getName] reaches [$gate getName]" }
}

set axi_sync [find_inst "u_axi_reset_sync.second\$_DFF_PN0_"]
set sync_n [pin_net $axi_sync QN]
set in_reset_gate ""
foreach iterm [$sync_n getITerms] {
    set gate [$iterm getInst]
    if {[string match OA21* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "B"} { set in_reset_gate $gate }
}
if {$in_reset_gate eq ""} { error "eco: no OA21 takes [$sync_n getName]" }
set bypass_a [pin_net $in_reset_gate A1]
set bypass_b [pin_net $in_reset_gate A2]

# The core's commit_pending reaches the read data of STATUS through its QN and a buffer. The
# gate of the read multiplexer that takes it must lead to rdata[0] alone.
set pending_flop [find_inst "u_working_config.commit_pending\$_DFFE_PP_"]
set pending_n [pin_net $pending_flop QN]
set status_pins {}
foreach iterm [loads_of $pending_n] {
    set gate [$iterm getInst]
    set ends [get_fanout -from [get_pins [$gate getName]/[[[$gate findITerm Y] getMTerm] getName]] -endpoints_only -flat]
    set names [lsort -unique [lmap pin $ends { get_full_name [get_cells -of_objects $pin] }]]
    if {$names eq [list "u_register_block.rdata\[0\]\$_DFFE_PP_"]} { lappend status_pins $iterm }
}
if {![llength $status_pins]} { error "eco: commit_pending reaches no gate of rdata\[0\] alone" }
set status_net [[lindex $status_pins 0] getNet]
foreach iterm $status_pins {
    if {[$iterm getNet] ne $status_net} { error "eco: commit_pending reaches rdata\[0\] on more than one net" }
}
puts "eco: commit_write [$commit_write getName] from [$decode getName], [llength $enable_loads] enable loads on\
    [$fire getName], in_reset from [$in_reset_gate getName], commit_pending to rdata\[0\] at\
    [lmap iterm $status_pins { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] on [$status_net getName]"

# NEW CELLS
# Cells are named u_eco4_*, and their output nets eco4_*. The flop is named as synthesis
# names the RTL's register. Nets whose pins change are routed again.
set touched [dict create]
foreach net [list $fire $commit_write $sync_n $bypass_a $bypass_b $status_net [pin_net $fire_gate B]] {
    dict set touched [$net getName] $net
}
set new_cells {}
proc add_cell {name master connections} {
    global block db new_cells touched
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections {
        if {[string index $net 0] eq "+"} {
            set net_name [string range $net 1 end]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_cells $inst
    return $inst
}

global_route -start_incremental

# One register decides: D = commit_write & ~in_reset, taken from the synchronizer's QN in
# one gate, so that the assertion reaches it before any shadow register.
add_cell u_eco4_commit_write_n INVx1_ASAP7_75t_L [list A $commit_write Y +eco4_commit_write_n]
set decide [add_cell u_eco4_commit_decide O2A1O1Ixp5_ASAP7_75t_L [list \
    A1 $bypass_a A2 $bypass_b B $sync_n C +eco4_commit_write_n Y +eco4_commit_decide]]
set flop [add_cell "u_register_block.commit_go\$_DFF_P_" SDFHx1_ASAP7_75t_L [list \
    D +eco4_commit_decide QN +eco4_commit_go_n]]
set go [add_cell u_eco4_commit_go INVx3_ASAP7_75t_L [list A +eco4_commit_go_n Y +eco4_commit_go]]

# The committed configuration and the toggle load on commit_go.
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect [$block findNet eco4_commit_go]
}

# STATUS reads the commit as pending from the deciding edge: the AND2 of release 1.4, whose
# gating is no longer needed, takes commit_pending's QN and commit_go's QN, and its output
# replaces commit_pending's QN at the read multiplexer.
foreach iterm [$fire_gate getITerms] {
    if {[[$iterm getMTerm] getName] in {A B Y}} { $iterm disconnect }
}
dict unset touched [$fire getName]
odb::dbNet_destroy $fire
set status [odb::dbNet_create $block eco4_status_pending_n]
[$fire_gate findITerm A] connect $status_net
[$fire_gate findITerm B] connect [$block findNet eco4_commit_go_n]
[$fire_gate findITerm Y] connect $status
foreach iterm $status_pins {
    $iterm disconnect
    $iterm connect $status
}
dict set touched [$status getName] $status

# CLOCK
# The flop joins the axi_clk leaf nearest the enable loads that has room under the fanout
# limit of 24, so no tree buffer is added or moved.
set max_fanout 24
lassign [[[lindex $enable_loads 0] getInst] getLocation] anchor_x anchor_y
set leaf ""
set best 1e12
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_axi_clk" [$net getName]]} continue
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {$sinks == 0 || $sinks >= $max_fanout} continue
    set distance [expr {abs($sum_x / $sinks - $anchor_x) + abs($sum_y / $sinks - $anchor_y)}]
    if {$distance < $best} {
        set best $distance
        set leaf $net
    }
}
if {$leaf eq ""} { error "eco: no axi_clk leaf with room for a sink" }
[$flop findITerm CLK] connect $leaf
dict set touched [$leaf getName] $leaf
puts "eco: commit_go on [$leaf getName], [format %.1f [expr {$best / double($dbu)}]] um from the enable loads"

# SCAN
# The flop goes into the chain ahead of the chain's flop on the same leaf nearest the
# synchronizer, and takes that flop's scan enable net.
lassign [$axi_sync getLocation] sync_x sync_y
set scan_next ""
set best 1e12
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
    if {$distance < $best} {
        set best $distance
        set scan_next $inst
    }
}
if {$scan_next eq ""} { error "eco: no scan flop on [$leaf getName]" }
set scan_in_pin [$scan_next findITerm SI]
set scan_from [$scan_in_pin getNet]
set scan_enable_net [[$scan_next findITerm SE] getNet]
if {[llength [$scan_enable_net getITerms]] > $max_fanout} { error "eco: [$scan_enable_net getName] has no room for a sink" }
set held [$scan_next isDoNotTouch]
$scan_next setDoNotTouch 0
$scan_in_pin disconnect
[$flop findITerm SI] connect $scan_from
$scan_in_pin connect [$block findNet eco4_commit_go_n]
$scan_next setDoNotTouch $held
[$flop findITerm SE] connect $scan_enable_net
dict set touched [$scan_from getName] $scan_from
dict set touched [$scan_enable_net getName] $scan_enable_net

# The chain's scan-out port, found by following the chain from the flop, names the chain whose
# length grows by one in the scan lines that the scan shift check reads.
set chain ""
set front [list [$block findNet eco4_commit_go_n]]
set seen {}
while {[llength $front] && $chain eq ""} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain }
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$name eq "SI" && [string match SDFH* $master]} { set front [linsert $front 0 [[[$iterm getInst] findITerm QN] getNet]] }
        if {$name eq "A" && [regexp {^(BUF|INV|HB)} $master]} { lappend front [[[$iterm getInst] findITerm Y] getNet] }
    }
}
if {$chain eq ""} { error "eco: no scan-out port follows the flop" }
set log_in [open $::env(SCAN_LOG)]
set log_out [open $results/eco_scan.log w]
foreach line [split [read $log_in] "\n"] {
    if {![regexp {^scan: chain (\d+) on (\S+), (\d+) flops} $line -> number clock count]} continue
    if {$number == $chain} { incr count }
    puts $log_out "scan: chain $number on $clock, $count flops"
}
close $log_in
close $log_out
puts "eco: commit_go in chain $chain ahead of [$scan_next getName]"

global_connect
save_stage eco_1_insert

# PLACEMENT
# The inverter of commit_write starts at the decode, and the decide gate, the flop and its
# inverter at the chain's next flop, which is on the flop's leaf. Each is legalized with every
# start cell locked. Fill is taken out first and put back after routing.
remove_fillers
set start [dict create \
    u_eco4_commit_write_n $decode \
    u_eco4_commit_decide $scan_next \
    "u_register_block.commit_go\$_DFF_P_" $scan_next \
    u_eco4_commit_go $scan_next]
foreach inst $new_cells {
    $inst setLocation {*}[[dict get $start [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
check_placement
save_stage eco_2_place
write_verilog $results/eco_place.v

# ROUTING OF THE TOUCHED NETS
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] net(s) routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit
save_stage eco_3_route

# CHECK OF THE TOUCHED NETS, THE CROSSINGS AND THE RESETS
# Every path through a touched net, and the worst path each way between clk and axi_clk under
# the skew budget, must meet setup and hold with the flow's margins, and no pin of a touched
# net may pass its slew limit with the scan ports free, or the stage stops.
extract_parasitics -for_timing
set failures {}
set report [open $results/eco4_paths.txt w]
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
foreach name [lsort [dict keys $touched]] {
    check_paths $name -through [get_pins -of_objects [get_nets $name]]
}
set clk_registers [all_registers -clock clk]
set axi_registers [all_registers -clock axi_clk]
check_paths "clk to axi_clk" -from $clk_registers -to $axi_registers
check_paths "axi_clk to clk" -from $axi_registers -to $clk_registers
close $report
foreach delay {max min} {
    report_checks -path_delay $delay -through [get_nets {eco4_commit_decide eco4_commit_go eco4_status_pending_n}] \
        -format full_clock_expanded -digits 1 >> $results/eco4_timing.txt
}
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -violators > $results/eco4_slew.txt
set_case_analysis 0 [get_ports $repair_free_ports]
set file [open $results/eco4_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} continue
    if {[dict exists $touched [get_full_name $net]]} { lappend failures "$pin over its slew limit" }
}
close $file
# The reset assertion, timed through the synchronizers' clear pins, must still meet the
# functional constraints' bounds, since the decide gate loads the AXI synchronizer's output.
set ::sta_preset_clear_arcs_enabled 1
set report [open $results/eco4_paths.txt a]
foreach port {rst_n axi_rst_n} {
    foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1] {
        set slack [get_property $path slack]
        puts $report [format "%-40s %s %8.1f ps" "$port through the clear pins" max $slack]
        if {$slack < 0} { lappend failures "$port through the clear pins misses its bound by [format %.1f [expr {-$slack}]] ps" }
    }
}
close $report
set ::sta_preset_clear_arcs_enabled 0
if {[llength $failures]} { error "eco: paths fail: [join $failures {; }]" }
puts "eco: every path through the [dict size $touched] touched nets, between the clocks and from the resets meets its margins"
save_stage eco_4_check

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage final
write_verilog $results/final.v

# REPORTS
extract_parasitics -for_timing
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
puts $summary "cells added [llength $new_cells]"
close $summary
report_cell_usage > $results/eco_cells.txt

# COMMIT AGAINST THE AXI RESET
# Last, since the check changes the constraints. The stage stops if the decider fails it.
source flow/commit_decider.tcl
set failures [check_commit_decider $results/commit_decider.txt $::env(COMMIT_WINDOW)]
if {[llength $failures]} { error "eco: [join $failures {; }]" }
puts "eco: one register decides each commit"
