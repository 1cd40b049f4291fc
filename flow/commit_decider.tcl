# Timing of a commit against the assertion of axi_rst_n, on a routed top whose constraints
# are loaded. The assertion reaches the logic through the synchronizers' clear pins, so those
# arcs are timed, and rst_n is held released at its synchronizer. axi_rst_n then gets an input
# delay of zero on axi_clk, so that a slack gives a time of the fall at the pin, counted from
# an axi_clk edge at its pin:
# - setup slack less one period: a fall earlier than this is surely taken at that edge,
# - hold slack negated: a fall later than this surely misses that edge.
# The committed configuration and the commit toggle must not be reached at all, so that one
# register decides each commit. A shadow register must not be disturbed at the edge that
# decides unless the decision is surely no commit. Outside the window the commit follows
# s_axi_bvalid: a fall before it makes no response and no commit, a fall after it both.
# Returns the failures, and writes the figures to report.

proc commit_path_point {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} { return [get_property $point arrival] }
    }
    return ""
}

# From a report of the path that the reset's fall takes to a register's D pin: the arrival
# at the synchronizer's output and at D, the capture clock's pins with their times from the
# edge, and the library's setup or hold time.
proc commit_check_sides {reset cell delay corner sync_pin} {
    with_output_to_variable text {
        report_checks -fall_from $reset -to [get_pins $cell/D] -path_delay $delay -corner $corner \
            -format full_clock_expanded -digits 3
    }
    set sync ""
    set arrival ""
    set edge ""
    set clock [dict create]
    set library ""
    foreach line [split $text "\n"] {
        if {$arrival eq ""} {
            if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+(\S+)} $line -> time pin] && $pin eq $sync_pin} { set sync $time }
            if {[regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} { set arrival $time }
            continue
        }
        if {$edge eq "" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+clock axi_clk \(rise edge\)} $line -> time]} { set edge $time }
        if {$edge ne "" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+\^\s+(\S+)} $line -> time pin]} {
            dict set clock $pin [expr {$time - $edge}]
        }
        if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time} $line -> time]} { set library [expr {abs($time)}] }
    }
    if {$sync eq "" || $arrival eq "" || $edge eq "" || $library eq "" || ![dict size $clock]} {
        error "commit: the report of $cell/D at $corner has no synchronizer output, arrival, capture clock or library time"
    }
    return [list $sync $arrival $clock $library]
}

proc check_commit_decider {report_file window} {
    global setup_margin hold_margin
    set failures {}
    set report [open $report_file w]
    set reset [get_ports axi_rst_n]

    # CONSTRAINTS OF THE CHECK
    set core_sync [get_cells {u_core_reset_sync.second*}]
    if {![llength $core_sync]} { error "commit: no second stage in the core reset synchronizer" }
    set_case_analysis 0 [get_pins -of_objects $core_sync -filter "direction==output"]
    set ::sta_preset_clear_arcs_enabled 1
    unset_path_exceptions -setup -from [get_ports {rst_n axi_rst_n}]
    unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
    set_input_delay 0 -clock axi_clk $reset
    set period [get_property [get_clocks axi_clk] period]

    set sync_pin [get_full_name [get_pins -of_objects [get_cells {u_axi_reset_sync.second*}] -filter "direction==output"]]
    if {[llength $sync_pin] != 1} { error "commit: no single output of the AXI reset synchronizer's second stage" }

    # REGISTERS OF THE COMMIT
    set committed [get_cells {u_register_block.committed_* u_register_block.commit_toggle*}]
    set deciders [get_cells -quiet {u_register_block.commit_go*}]
    set commit_cells [concat $committed $deciders]
    set reached {}
    foreach cell $commit_cells {
        set pin [get_pins [get_full_name $cell]/D]
        if {[llength [find_timing_paths -fall_from $reset -to $pin -path_delay max]]} { lappend reached [get_full_name $cell] }
    }
    puts $report "commit registers [llength $commit_cells], reached by the assertion of axi_rst_n [llength $reached]"
    foreach name [lrange $reached 0 9] { puts $report "  reached $name" }
    if {[llength $reached] != 1} {
        lappend failures "axi_rst_n reaches [llength $reached] of the [llength $commit_cells] commit registers, not one"
        close $report
        return $failures
    }
    set decider [lindex $reached 0]
    if {$decider ni [lmap cell $deciders { get_full_name $cell }]} {
        lappend failures "axi_rst_n reaches $decider, which is not the decider"
    }

    # Every register that feeds the committed configuration, other than the commit's own.
    set data_cells {}
    set commit_names [lmap cell $commit_cells { get_full_name $cell }]
    foreach pin [get_fanin -to [get_pins -of_objects $committed -filter "direction==input"] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell in $commit_names || $cell in $data_cells} continue
        lappend data_cells $cell
    }

    # RESPONSE PORT
    # The response rises at the port only if bvalid's rise reaches the gate before the
    # reset's fall at the gate's other input.
    set bvalid [get_cells {u_register_block.bvalid*}]
    set port [get_ports s_axi_bvalid]
    lassign $window window_early window_late
    foreach corner {SS FF} {
        set path [find_timing_paths -fall_from $reset -to [get_pins $decider/D] -path_delay max -corner $corner]
        set decide_early [expr {[get_property $path slack] - $period}]
        set path [find_timing_paths -fall_from $reset -to [get_pins $decider/D] -path_delay min -corner $corner]
        set decide_late [expr {-[get_property $path slack]}]

        # Each register of the commit's data against the decider, with what their two paths
        # share taken out: the reset's way to the synchronizer's QN, which is one arrival, and
        # the common part of their clock paths. The bound alone is kept for the report.
        set bounds {}
        foreach cell $data_cells {
            set path [find_timing_paths -fall_from $reset -to [get_pins $cell/D] -path_delay min -corner $corner]
            if {![llength $path]} continue
            lappend bounds [list [expr {-[get_property $path slack]}] $cell]
        }
        set bounds [lsort -real -decreasing -index 0 $bounds]
        lassign [commit_check_sides $reset $decider max $corner $sync_pin] go_reset go_arrival go_clock go_library
        set worst 1e9
        set disturb_name ""
        foreach bound $bounds {
            set cell [lindex $bound 1]
            lassign [commit_check_sides $reset $cell min $corner $sync_pin] shadow_reset shadow_arrival shadow_clock shadow_library
            set credit 0
            dict for {pin time} $go_clock {
                if {[dict exists $shadow_clock $pin]} { set credit [expr {[dict get $shadow_clock $pin] - $time}] }
            }
            set decide [expr {[lindex $go_clock end] - $go_library - ($go_arrival - $go_reset)}]
            set disturb [expr {[lindex $shadow_clock end] + $shadow_library - ($shadow_arrival - $shadow_reset)}]
            set margin [expr {$decide - $disturb + $credit}]
            if {$margin < $worst} {
                set worst $margin
                set disturb_name $cell
                set disturb_bound [lindex $bound 0]
                set worst_credit $credit
            }
        }

        set response {}
        foreach delay {min max} {
            set from_register [lindex [find_timing_paths -from [get_pins [get_full_name $bvalid]/CLK] -rise_to $port \
                -path_delay $delay -corner $corner] 0]
            set from_reset [lindex [find_timing_paths -fall_from $reset -fall_to $port -path_delay [expr {$delay eq "min" ? "max" : "min"}] \
                -corner $corner] 0]
            set register_pins [lmap point [get_property $from_register points] { get_full_name [get_property $point pin] }]
            set reset_pins [lmap point [get_property $from_reset points] { get_full_name [get_property $point pin] }]
            set gate_input ""
            set reset_input ""
            for {set i 1} {$i < [llength $register_pins]} {incr i} {
                set at [lsearch -exact $reset_pins [lindex $register_pins $i]]
                if {$at > 0} {
                    set gate_input [lindex $register_pins [expr {$i - 1}]]
                    set reset_input [lindex $reset_pins [expr {$at - 1}]]
                    break
                }
            }
            if {$gate_input eq ""} { error "commit: bvalid and axi_rst_n do not meet on the way to s_axi_bvalid" }
            lappend response [expr {[commit_path_point $from_register $gate_input] - [commit_path_point $from_reset $reset_input]}]
        }
        lassign $response response_early response_late

        set early [expr {min($decide_early, $response_early)}]
        set late [expr {max($decide_late, $response_late)}]
        puts $report [format "%s: commit decided by %s: no commit for a fall before %.1f ps, a commit after %.1f ps" \
            $corner $decider $decide_early $decide_late]
        puts $report [format "%s: s_axi_bvalid: no rise for a fall before %.1f ps, a rise after %.1f ps (gate inputs %s, %s)" \
            $corner $response_early $response_late $gate_input $reset_input]
        puts $report [format "%s: a register of the commit's data disturbed for a fall up to %.1f ps (%s, %d registers)" \
            $corner $disturb_bound $disturb_name [llength $data_cells]]
        puts $report [format "%s: %s against the decider, from the synchronizer's QN and with %.1f ps of common clock path: %.1f ps to spare" \
            $corner $disturb_name $worst_credit $worst]
        puts $report [format "%s: commit and response can differ for a fall from %.1f to %.1f ps" $corner $early $late]
        if {$worst < $hold_margin} {
            lappend failures [format "%s: %s can be disturbed by a fall that the decider misses, %.1f ps to spare" \
                $corner $disturb_name $worst]
        }
        if {$early < $window_early || $late > $window_late} {
            lappend failures [format "%s: the window from %.1f to %.1f ps passes the stated %s to %s ps" \
                $corner $early $late $window_early $window_late]
        }

        # Time that the decider has to settle before the commit registers take its value.
        set settle [lindex [find_timing_paths -from [get_pins $decider/CLK] -to [get_pins -of_objects $committed -filter "direction==input"] \
            -path_delay max -corner $corner] 0]
        puts $report [format "%s: decider to the commit registers: %.1f ps of setup slack" $corner [get_property $settle slack]]
        if {[get_property $settle slack] < $setup_margin} {
            lappend failures [format "%s: the decider reaches the commit registers with %.1f ps" $corner [get_property $settle slack]]
        }
    }
    close $report
    return $failures
}
