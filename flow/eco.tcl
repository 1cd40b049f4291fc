source flow/open_corners.tcl
source flow/reports.tcl

read_db $::env(ROUTED)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# ECO ROUND
# The routed database keeps what the route left: slew on nets that routing detoured, and
# the last setup and hold misses. Each round repairs on extracted wires, routes the changed
# nets again and keeps only what gained; on a route far from closing it repairs nothing
# (RCX-0943). A round by hand on the partition's route of run 83 (repair_design and
# repair_timing between incremental global routes, then detailed routing) added 612 hold
# and 182 slew buffers, took router violations from 1,717 to 2,153 and left setup at
# -20.8 ps, so it is not taken.
#
# The constraints hold the scan enable at 0 by case analysis, under which the layout tool
# computes no slew on its tree, while sign-off judges every net's slew: 68 scan enable pins
# of the partition over 90 ps, up to 201 ps (run 95). The repair runs with the enable free,
# which took them all under the limit and setup from -12.1 to -8.0 ps (trial of run 95).
# At the top, test_mode holds the reset bypass constant in the same way, and an INVx1 there
# drove 70 um of wire at 313 ps (run 101), so a level can free more ports.
if {![info exists repair_free_ports]} { set repair_free_ports [list $scan_enable] }
unset_case_analysis [get_ports $repair_free_ports]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -all_gains
set_case_analysis 0 [get_ports $repair_free_ports]

# REPEATER PAIRS ON FAILING PATHS
# Where a setup path that still fails runs through two buffers in a row that each drive one
# load, the second goes and the first drives its load: the layout tool's repair kept such a
# pair on the partition's last failing path (two stages of 28 and 26 ps into a clock gate's
# enable, run 96) and undid its own rounds there for too little gain. The changed nets are
# routed again.
proc repeater_pairs {count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
        set previous {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set single [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1}]
            set buffer [expr {[string match BUF* [get_property $cell ref_name]] && $single
                && ![[sta::sta_to_db_inst $cell] isDoNotTouch]}]
            if {$buffer && $previous ne ""} { lappend found [get_full_name $cell] }
            set previous [expr {$buffer ? $cell : ""}]
        }
    }
    return [lsort -unique $found]
}
set pairs [repeater_pairs 20]
puts "eco: [llength $pairs] repeater(s) behind another on failing paths: $pairs"
if {[llength $pairs]} {
    set block [ord::get_db_block]
    set loads {}
    foreach name $pairs {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]] }
            }
        }
    }
    global_route -start_incremental
    remove_buffers {*}$pairs
    foreach load $loads {
        set net [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -droute_time_limit $route_time_limit
}

# SLEW LEFT OVER
# The rounds above can stop short of the slew limit on nets that the free ports drive, which
# the stage's reports then hide under case analysis again: at the top, 25 pins over 90 ps at
# sign-off, most of them on the scan enable's tree in the ghost unit at 110 to 144 ps, and
# the layout tool's timing read the same once the ports were free (run 102). repair_design
# buffers and sizes them, the new and resized cells are legalized with every other cell held
# where it is, and their nets are routed again.
unset_case_analysis [get_ports $repair_free_ports]
extract_parasitics -for_timing
set left_slew [sta::max_slew_violation_count]
puts "eco: $left_slew pin(s) over their slew limit with [join $repair_free_ports {, }] free"
if {$left_slew > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    global_route -start_incremental
    repair_design
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "eco: slew repair changed or added $changed cell(s)"
    global_route -end_incremental
    detailed_route -droute_time_limit $route_time_limit
}
set_case_analysis 0 [get_ports $repair_free_ports]

# LAST MARKERS AND DETOURS
# Every net within a few um of a router marker, those of the cells and macros there
# included, and every net with a data pin over its slew limit, is routed again from scratch
# with the wires around them in place. After the rounds above the top kept 25 shorts on M6
# along a ghost bank's pin edge (run 102). Routing the markers' own nets again left 12 after
# three rounds; routing again the 2,241 nets of the bank and the cells up to 7 um in front
# of it left none (trial on run 102).
proc marker_windows {report margin} {
    set file [open $report]
    set text [read $file]
    close $file
    set windows {}
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend windows [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
            expr {round($value * 1000)}
        }]
    }
    return [lsort -unique $windows]
}
# A data pin over its slew limit at this stage sits on a net that the router led round a
# crowded spot: one scan connection of 62 um ran 235 um at 257 ps, and routed again alone
# it took 71 um and 62 ps (trial on run 102). Clock pins, whose limit is lower, are left.
proc detour_nets {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set nets {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit] || $limit < 90} continue
        if {[catch {get_nets -of_objects [get_pins $pin]} net]} continue
        set net [sta::sta_to_db_net $net]
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
    }
    close $file
    return $nets
}
set block [ord::get_db_block]
set marker_margin 5.0               ;# um
for {set round 1} {$round <= 3} {incr round} {
    drt::check_drc -output_file $results/eco_markers.rpt
    set windows [marker_windows $results/eco_markers.rpt $marker_margin]
    extract_parasitics -for_timing
    set nets [detour_nets $results/eco_slew.rpt]
    if {![llength $windows] && ![dict size $nets]} break
    set file [open $results/eco_markers.rpt]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { dict set nets $name $net }
    }
    close $file
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
            }
            break
        }
    }
    puts "eco: round $round, [llength $windows] marker(s), [llength [dict keys $nets]] net(s) routed again"
    global_route -start_incremental
    dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -droute_time_limit $route_time_limit
}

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
close $summary
report_cell_usage > $results/eco_cells.txt
