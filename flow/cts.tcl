source flow/open_corners.tcl
source flow/reports.tcl

read_db $::env(PLACED)
layout_tool_settings
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# REGIONS
# A region holds its units together through placement. The tree's buffers join no region
# and would be kept out of its box, away from the registers that they clock, so the regions
# go before the tree is built. Later steps move cells only a little.
foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    puts "cts: region [$region getName] released"
    odb::dbRegion_destroy $region
}

# CLOCK GATES
# The clock gate wrapper instantiates the smallest gate, whose output slews at 155 ps into
# the root buffer of a gated tree. Each gate takes the level's gate cell, of the same function
# and pins, before the trees are built.
if {[info exists clock_gate_cell]} {
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
            $inst swapMaster $gate_master
            incr gates
        }
    }
    detailed_placement
    puts "cts: $gates clock gates take $clock_gate_cell"
}

# TREE
# The builder hangs each clock pin of a bank on a leaf buffer of its own inside the register
# tree, so the banks are clocked with their flops and need no tree of their own.
set tree_options {}
if {[info exists clock_buffer_distance]} { lappend tree_options -distance_between_buffers $clock_buffer_distance }
if {[info exists clock_trunk_port]} {
    # The top builds its trunk along the channels first (flow/clock_trunk.tcl). The builder
    # then takes each band tap, and each other clock's port, as the source of a clock of its
    # own, so that it balances the gated nets behind a tap as in a whole tree and leaves the
    # trunk above the taps as it stands. Given the taps as -clk_nets instead, it built each
    # gated net apart and the flops' arrivals spread over 193 ps (a trial before run 98).
    source flow/clock_trunk.tcl
    set tree_period [get_property [get_clocks $clock_trunk_port] period]
    set others {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] ne $clock_trunk_port} { lappend others [get_full_name $source] }
        }
    }
    set taps [build_clock_trunk $clock_trunk_port $clock_trunk_buffer $clock_root_buffer $clock_trunk_reach]
    detailed_placement
    delete_clock [all_clocks]
    foreach net [lrange $taps 0 1] {
        set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
        create_clock -name $net -period $tree_period \
            [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    foreach port [lsort -unique $others] { create_clock -name $port -period $tree_period [get_ports $port] }
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_skew $clock_max_skew -apply_ndr none {*}$tree_options
    delete_clock [all_clocks]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    balance_clock_trunk [partition_insertion_delay [lindex $::env(BLOCK_LIBS) 0] $clock_trunk_port] \
        $clock_trunk_delay_cell $clock_trunk_step
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*_trunk_*" [$inst getName]]} { set_dont_touch [sta::db_to_sta_inst $inst] }
    }
    detailed_placement
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_skew $clock_max_skew -apply_ndr none {*}$tree_options
}

# MATCHED CLOCKS
# The builder gives each clock a tree of its own and does not wait for another, so a divided
# clock that enters at its own port comes out earlier than the core clock at the registers it
# exchanges data with. Buffers go in at its port, one at a time, until the mean arrival at
# its registers is within half a buffer of the other clock's at the named registers.
proc mean_arrival {pattern} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![string match $pattern [$inst getName]]} continue
        with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times $late
        }
    }
    if {![llength $times]} { error "cts: no register clock pin matches $pattern" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {[info exists clock_match]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    lassign $clock_match port pattern reference_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bpin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set location [list [expr {double([$bpin xMin] + [$bpin xMax]) / 2 / $dbu}] [expr {double([$bpin yMin]) / $dbu - 2.0}]]
    for {set count 0} {$count < 40} {incr count} {
        estimate_parasitics -placement
        set late [expr {[mean_arrival $reference_pattern] - [mean_arrival $pattern]}]
        puts [format "cts: %s is %.1f ps ahead at %s after %d buffers" $port $late $pattern $count]
        if {$late < $clock_match_step / 2} break
        set net [[$block findBTerm $port] getNet]
        insert_buffer -net [$net getName] -buffer_cell $clock_match_buffer -location $location \
            -buffer_name ${port}_delay_$count -net_name ${port}_delayed_$count
    }
    detailed_placement
}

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
# and given a rule of double width and spacing. The clock layers' tables of widths have no
# double width, so the router keeps these wires at the layer's least width, without the
# rule's spacing.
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
