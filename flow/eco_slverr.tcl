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

# NETS OF THE RELEASED TOP
proc cell_pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return $net
}

# The net that a port's input buffer drives, or for an output the port buffer's input pin.
proc input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} { error "eco: $port has [llength $loads] loads, expected its buffer" }
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
}

proc output_buffer_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} { error "eco: $port is driven by [$buffer getName]" }
            return [$buffer findITerm A]
        }
    }
    error "eco: $port has no driver"
}

set write_index_n {}
foreach bit {3 4 5 6 7 8 9} {
    dict set write_index_n $bit [cell_pin_net "u_register_block.write_index\[$bit\]\$_DFFE_PP_" QN]
}
set rvalid_n [cell_pin_net "u_register_block.rvalid\$_DFFE_PP_" QN]
set araddr {}
foreach bit {5 6 7 8 9 10 11} { dict set araddr $bit [input_net "s_axi_araddr\[$bit\]"] }
set arvalid [input_net s_axi_arvalid]
set bresp_pin [output_buffer_input "s_axi_bresp\[1\]"]
set rresp_pin [output_buffer_input "s_axi_rresp\[1\]"]
set tie_net [$bresp_pin getNet]

# Nets whose pins change are routed again, with every new net.
set touched [dict create [$tie_net getName] $tie_net [$rvalid_n getName] $rvalid_n [$arvalid getName] $arvalid]
foreach net [concat [dict values $write_index_n] [dict values $araddr]] { dict set touched [$net getName] $net }

# NEW CELLS
# Cells are named u_eco1_*, and their output nets eco1_* after the signal.
# Word index 24 and above is unlisted: bits 9:5 of the index not all zero, or bits 4 and 3
# both set. The write index flops' QN outputs give the inverted bits.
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

add_cell u_eco1_write_upper AND5x1_ASAP7_75t_L [list \
    A [dict get $write_index_n 5] B [dict get $write_index_n 6] C [dict get $write_index_n 7] \
    D [dict get $write_index_n 8] E [dict get $write_index_n 9] Y +eco1_write_upper_zero]
add_cell u_eco1_write_unlisted OAI21x1_ASAP7_75t_L [list \
    A1 [dict get $write_index_n 4] A2 [dict get $write_index_n 3] B +eco1_write_upper_zero Y +eco1_write_unlisted_near]

# The port buffer stands some 48 um from the write index flops, which an OAI21x1 alone drove
# at 155 ps (trial on release 1.1), so a buffer next to the gate carries the response.
add_cell u_eco1_write_response BUFx4_ASAP7_75t_L [list A +eco1_write_unlisted_near Y +eco1_write_unlisted]

# The read response flop loads beside rdata when arvalid meets arready (rvalid low), and
# keeps its value otherwise. It is named as synthesis names the RTL's register.
add_cell u_eco1_read_upper OR5x1_ASAP7_75t_L [list \
    A [dict get $araddr 7] B [dict get $araddr 8] C [dict get $araddr 9] \
    D [dict get $araddr 10] E [dict get $araddr 11] Y +eco1_read_upper]
add_cell u_eco1_read_unlisted AO21x1_ASAP7_75t_L [list \
    A1 [dict get $araddr 6] A2 [dict get $araddr 5] B +eco1_read_upper Y +eco1_read_address_unlisted]
add_cell u_eco1_read_hold NAND2x1_ASAP7_75t_L [list A $arvalid B $rvalid_n Y +eco1_read_hold]
add_cell u_eco1_read_load INVx1_ASAP7_75t_L [list A +eco1_read_hold Y +eco1_read_load]
add_cell u_eco1_read_next AO22x1_ASAP7_75t_L [list \
    A1 +eco1_read_address_unlisted A2 +eco1_read_load B1 +eco1_read_response B2 +eco1_read_hold Y +eco1_read_next_early]

# Hold from s_axi_arvalid to the flop was -18.0 ps at SS and -15.4 ps at FF without a delay
# (trial on release 1.1): the input budget counts from a register's early clock and the
# flop's leaf is among the tree's latest. A hold cell in front of D covers that and the
# flow's hold margin.
add_cell u_eco1_read_delay HB4xp67_ASAP7_75t_L [list A +eco1_read_next_early Y +eco1_read_next]
set flop [add_cell "u_register_block.read_unlisted\$_DFFE_PP_" SDFHx1_ASAP7_75t_L [list \
    D +eco1_read_next QN +eco1_read_unlisted_n]]
add_cell u_eco1_read_response INVx2_ASAP7_75t_L [list A +eco1_read_unlisted_n Y +eco1_read_response]

# RESPONSE PORTS
# The port buffers of bit 1 leave the tie cell for the new logic. Bit 0 stays tied low. The
# port buffers are held against repair, so the hold is lifted for the edit and set again.
foreach {pin net} [list $bresp_pin eco1_write_unlisted $rresp_pin eco1_read_response] {
    set buffer [$pin getInst]
    $buffer setDoNotTouch 0
    $pin disconnect
    $pin connect [$block findNet $net]
    $buffer setDoNotTouch 1
}

# CLOCK
# The flop joins the axi_clk leaf nearest the read channel's flops that has room under the
# fanout limit of 24, so no tree buffer is added or moved.
set max_fanout 24
set anchor [$block findInst "u_register_block.rvalid\$_DFFE_PP_"]
lassign [$anchor getLocation] anchor_x anchor_y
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
        set leaf_x [expr {$sum_x / $sinks}]
        set leaf_y [expr {$sum_y / $sinks}]
    }
}
if {$leaf eq ""} { error "eco: no axi_clk leaf with room for a sink" }
[$flop findITerm CLK] connect $leaf
dict set touched [$leaf getName] $leaf
puts "eco: read_unlisted on [$leaf getName], [format %.1f [expr {$best / double($dbu)}]] um from rvalid"

# SCAN
# The flop goes into the axi_clk chain ahead of the chain's flop on the same leaf that is
# nearest the read channel, so both of its scan hops run between flops of one leaf. It takes
# that flop's scan enable net.
set scan_next ""
set best 1e12
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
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
$scan_in_pin connect [$block findNet eco1_read_unlisted_n]
$scan_next setDoNotTouch $held
[$flop findITerm SE] connect $scan_enable_net
dict set touched [$scan_from getName] $scan_from
dict set touched [$scan_enable_net getName] $scan_enable_net

# The chain's scan-out port, found by following the chain from the flop, names the chain whose
# length grows by one in the scan lines that the scan shift check reads.
set chain ""
set front [list [$block findNet eco1_read_unlisted_n]]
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
puts "eco: read_unlisted in chain $chain ahead of [$scan_next getName]"

global_connect
save_stage eco_1_insert

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects, the flop between its leaf and
# the read channel, and is legalized with every start cell locked. Fill is taken out first
# and put back after routing.
remove_fillers
proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            lassign [$owner getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}
$flop setLocation {*}[$scan_next getLocation]
$flop setPlacementStatus PLACED
# A weak output drives its long wire through a stronger cell that starts next to it: placed
# between their loads, the read response inverter took 99 ps at its input and the write
# response buffer 98 ps (trials on release 1.1).
set next_to [dict create u_eco1_read_response $flop u_eco1_write_response [$block findInst u_eco1_write_unlisted]]
foreach inst $new_cells {
    if {$inst eq $flop} continue
    set name [$inst getName]
    lassign [expr {[dict exists $next_to $name] ? [[dict get $next_to $name] getLocation] : [pin_centre $inst]}] x y
    $inst setLocation $x $y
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
# The router clears its first markers (158 on release 1.1) by moving wires of neighbouring
# nets as well: 180 nets within about 10 um of the new cells changed, the same with every
# other net under dont_touch (trial on release 1.1).
global_route -end_incremental
detailed_route -droute_time_limit $route_time_limit
save_stage eco_3_route

# CHECK OF THE TOUCHED NETS
# The repairs that the new nets need, the response buffer and the hold cell, are built in
# above. Here every path through a touched net must meet setup and hold with the flow's
# margins in the functional mode, and no pin of those nets may pass its slew limit with the
# scan ports free, or the stage stops.
extract_parasitics -for_timing
set failures {}
set report [open $results/eco1_paths.txt w]
foreach name [lsort [dict keys $touched]] {
    set pins [get_pins -of_objects [get_nets $name]]
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
            set slack [get_property $path slack]
            puts $report [format "%-32s %s %8.1f ps" $name $delay $slack]
            if {$slack < $margin} { lappend failures "$name $delay slack [format %.1f $slack] ps" }
        }
    }
}
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -violators > $results/eco1_slew.txt
set_case_analysis 0 [get_ports $repair_free_ports]
set file [open $results/eco1_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} continue
    if {[dict exists $touched [get_full_name $net]]} { lappend failures "$pin over its slew limit" }
}
close $file
close $report
report_checks -path_delay max -through [get_nets {eco1_read_next eco1_write_unlisted eco1_read_response}] \
    -format full_clock_expanded -digits 1 > $results/eco1_timing.txt
report_checks -path_delay min -through [get_nets {eco1_read_next eco1_write_unlisted eco1_read_response}] \
    -format full_clock_expanded -digits 1 >> $results/eco1_timing.txt
if {[llength $failures]} { error "eco: touched nets fail: [join $failures {; }]" }
puts "eco: every path through the [dict size $touched] touched nets meets its margins"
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
