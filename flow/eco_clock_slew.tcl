# ECO 5: CLOCK TRANSITIONS WITHIN THE CLOCK-PATH LIMIT
# Release 1.5's routed top has clock pins over the constraints' limit on clock paths
# (set_max_transition -clock_path): inputs of leaf buffers at the far ends of the long roots
# behind the top's clock gates, the outputs of clock gates whose leaves lie far apart, and a
# few trunk nets. The router leaves every clock wire at the least width on M6 and M7, whose
# table of widths lacks the non-default rule's. The stage works on the extracted wires, with
# fill in place. For each driver of a clock-path pin over CLOCK_SLEW_TARGET it takes the first
# of these that brings every clock pin of its nets within the target:
# - the same cell at the lowest threshold voltage, which has the same footprint and pins;
# - a larger size at that threshold, where it stands if the sites it grows into are free, or
#   at the nearest free sites;
# - for a root buffer, a level of buffers under it, one at the centre of each run of at most
#   CLOCK_SPLIT_LOADS of its loads (LEVEL UNDER A ROOT below).
# The long wires thus stay on a strong driver with few loads: beside its gate, a root's clone
# that drives even one leaf 45 um away is over the target, and a clock gate is too weak to
# drive clones at their loads' centres.
# The stage routes the changed nets again and repeats while a clock-path pin is over the
# target, at most three times; it then repairs hold (HOLD below). It stops if a pin stays over
# the target, if timing between registers at either corner ends below the flow's margins and
# below where it started, if a pin of a changed net passes its slew limit with the scan ports
# free, or if ECO 4's commit check fails.
source flow/open_corners.tcl
source flow/reports.tcl
source flow/timing_report.tcl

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
set target $::env(CLOCK_SLEW_TARGET)
set split_loads $::env(CLOCK_SPLIT_LOADS)
# keep_on_layers holds a new trunk net to the clock layers, as the clock tree stage holds the
# others; the layout tool's script gives it.
source $::env(NET_ROUTING_SCRIPT)
if {![llength [info procs keep_on_layers]]} { error "eco: $::env(NET_ROUTING_SCRIPT) gives no keep_on_layers" }

# LIMITS IN FORCE
set text [constraints_in_force $results/eco5_constraints.sdc]
if {![regexp -line {^set_max_transition -clock_path (\S+) } $text -> clock_limit]} {
    error "eco: no transition limit on clock paths in force"
}
set clock_limit [format %.1f $clock_limit]
if {$target >= $clock_limit} { error "eco: target $target ps is not below the limit $clock_limit ps" }
puts "eco: clock-path limit $clock_limit ps, target $target ps, at most $split_loads loads under a new buffer"

# Clock-path pins over a transition, by the timer's own slew check: the limit on clock paths
# is set to the transition for the query and put back after it.
proc clock_pins_over {slew} {
    global clock_limit
    set_max_transition -clock_path $slew [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set_max_transition -clock_path $clock_limit [all_clocks]
    set over [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit value]} continue
        if {$limit == $slew} { dict set over $pin $value }
    }
    return $over
}

proc worst_slew {pins} {
    set worst 0
    foreach pin $pins {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $worst} { set worst $value }
    }
    return $worst
}

proc net_pins {net} {
    return [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }]
}

# Each pin's driver: an output pin drives itself, an input pin is driven by its net's driver.
proc driver_of_pin {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} { error "eco: no pin $name" }
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "eco: [[$iterm getNet] getName] has no driving cell" }
    return [$driver getInst]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] drives nothing"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# SIZES
# Each clock cell's choices at the lowest threshold voltage, smallest first. The clock gates'
# DC sizes are left out: they are more than twice as wide.
set choices {
    BUFx12f {BUFx12f BUFx16f BUFx24}
    BUFx16f {BUFx16f BUFx24}
    BUFx24 {BUFx24}
    ICGx4 {ICGx4 ICGx5}
    ICGx5 {ICGx5}
}
proc choices_for {master} {
    global choices
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> cell vt]} { return {} }
    if {![dict exists $choices $cell]} { return {} }
    return [lmap size [dict get $choices $cell] { string cat $size _ASAP7_75t_SL }]
}

# A larger cell keeps its origin if the sites that it grows into are free, and else ends where
# the cell ends now; neither may cover another cell or leave the row. Fill is out by then.
proc free_origin {inst master} {
    global block
    lassign [$inst getLocation] x y
    set old [[$inst getMaster] getWidth]
    set new [$master getWidth]
    set core [$block getCoreArea]
    foreach origin [list $x [expr {$x + $old - $new}]] {
        set x0 $origin
        set x1 [expr {$origin + $new}]
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
        set clear 1
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
            set box [$other getBBox]
            if {[$box yMin] > $y || [$box yMax] <= $y} continue
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            set clear 0
            break
        }
        if {$clear} { return $origin }
    }
    return ""
}

# LOADS IN GROUPS
# A net's loads, sorted along its longer side, in as few runs of neighbours as hold at most
# the given number of loads each, and no fewer than two.
proc load_groups {net most} {
    global dbu
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set count [llength $loads]
    set parts [expr {max(2, ($count + $most - 1) / $most)}]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $loads [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
    return $groups
}

# MEASURE
# The worst setup and hold slack at each corner of the paths between registers, macros and
# partitions. Paths from and to ports are left out: their budgets count from a reference
# register near the mean clock arrival, which the layout tool's timer reads at its early
# arrival and the sign-off's at its late one (the README's open items), so the sign-off run
# judges them.
proc internal {pin} {
    return [expr {[string first / [get_full_name $pin]] >= 0}]
}
proc timing_by_scene {} {
    set figures {}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scene [$scene name] -group_path_count 200 -endpoint_path_count 1] {
                if {![internal [get_property $path startpoint]] || ![internal [get_property $path endpoint]]} continue
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "eco: no path between registers among the 200 worst $side paths at [$scene name]" }
            dict set figures [$scene name] $side $worst
        }
    }
    return $figures
}

# The port budgets count from the mean clock arrival at the registers, taken when the
# constraints are read, so they are read again on the extracted wires, and the wires are
# extracted again after that.
proc timing_on_extracted {} {
    extract_parasitics -for_timing
    read_sdc $::env(SDC)
    extract_parasitics -for_timing
    return [timing_by_scene]
}

set before_timing [timing_on_extracted]
set before_over [clock_pins_over $clock_limit]
set report [open $results/eco5_clock_slew.txt w]
puts $report "clock-path pins over the limit of $clock_limit ps at the start: [dict size $before_over]"
dict for {pin value} $before_over { puts $report [format "  %-60s %6.1f ps" $pin $value] }
close $report
puts "eco: [dict size $before_over] clock-path pin(s) over $clock_limit ps at the start,\
    [dict size [clock_pins_over $target]] over the target"

# ROUNDS
set touched [dict create]
set resized [dict create]
set new_cells {}
set clone_count 0
set round 0
while 1 {
    set over [clock_pins_over $target]
    if {![dict size $over]} break
    incr round
    if {$round > 3} { error "eco: [dict size $over] clock-path pin(s) still over $target ps after 3 rounds: [dict keys $over]" }
    remove_fillers
    global_route -start_incremental
    set drivers [dict create]
    dict for {pin value} $over {
        set driver [driver_of_pin $pin]
        dict lappend drivers [$driver getName] $pin
    }
    set moved_here {}
    foreach name [lsort [dict keys $drivers]] {
        set inst [$block findInst $name]
        set net [output_net $inst]
        set watched [net_pins $net]
        foreach input [input_nets $inst] {
            if {[$input getSigType] eq "CLOCK"} { lappend watched {*}[net_pins $input] }
        }
        set start_master [$inst getMaster]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        # Sizes, at the lowest threshold voltage: those that fit where the cell stands first,
        # then those that the legalizer has to move to free sites nearby.
        set tries {}
        set later {}
        foreach choice [choices_for [$start_master getName]] {
            set master [$db findMaster $choice]
            if {$master eq "NULL"} { error "eco: no cell $choice" }
            if {$master eq $start_master} continue
            if {[$master getWidth] == [$start_master getWidth]} {
                lappend tries [list $master [lindex [$inst getLocation] 0]]
            } else {
                set origin [free_origin $inst $master]
                if {$origin eq ""} {
                    lappend later [list $master move]
                } else {
                    lappend tries [list $master $origin]
                }
            }
        }
        set chosen ""
        foreach try [concat $tries $later] {
            lassign $try master origin
            $inst swapMaster $master
            if {[worst_slew $watched] <= $target} {
                set chosen [$master getName]
                break
            }
            $inst swapMaster $start_master
        }
        if {$chosen ne ""} {
            lassign [$inst getLocation] x y
            if {$origin eq "move"} {
                lappend moved_here $inst
            } elseif {$origin != $x} {
                $inst setLocation $origin $y
            }
            if {![dict exists $resized $name]} { dict set resized $name [$start_master getName] }
            if {[$master getWidth] != [$start_master getWidth]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        dict set touched [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
            }
            puts [format "eco: round %d %s %s -> %s%s, %.1f ps on its nets" $round $name \
                [$start_master getName] $chosen [expr {$origin eq "move" ? " (to be legalized)" : ""}] [worst_slew $watched]]
            $inst setDoNotTouch $held
            continue
        }
        # LEVEL UNDER A ROOT
        # A level of buffers under a root buffer: one for each run of its loads, at the run's
        # centre, all driven by the root, which keeps no other load. The root, the new buffers
        # and the loads that are buffers take the lowest threshold voltage, which takes back the
        # added level's delay at SS and part of it at FF. A buffer of this stage is not split
        # again.
        if {![regexp {^BUF} [$start_master getName]] || [string match u_eco5_* $name]} {
            error "eco: no size of [$start_master getName] brings [$inst getName]'s nets within $target ps"
        }
        set groups [load_groups $net $split_loads]
        dict set touched [$net getName] $net
        set fast [lindex [choices_for [$start_master getName]] 0]
        if {[$start_master getName] ne $fast} {
            $inst swapMaster [$db findMaster $fast]
            if {![dict exists $resized $name]} { dict set resized $name [$start_master getName] }
        }
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            incr clone_count
            set level [odb::dbInst_create $block [$db findMaster $fast] "u_eco5_${name}_$index"]
            set level_net [odb::dbNet_create $block "eco5_[$net getName]_$index"]
            $level_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} { $level_net setNonDefaultRule [$net getNonDefaultRule] }
            keep_on_layers $clock_layers [$level_net getName]
            [$level findITerm A] connect $net
            [$level findITerm Y] connect $level_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $level_net
                set load_inst [$iterm getInst]
                set load_master [[$load_inst getMaster] getName]
                if {[regexp {^BUF} $load_master] && [regsub {_L$} $load_master _SL load_fast]} {
                    set load_held [$load_inst isDoNotTouch]
                    $load_inst setDoNotTouch 0
                    $load_inst swapMaster [$db findMaster $load_fast]
                    $load_inst setDoNotTouch $load_held
                    if {![dict exists $resized [$load_inst getName]]} { dict set resized [$load_inst getName] $load_master }
                }
            }
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            $level setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
            $level setPlacementStatus PLACED
            $level setDoNotTouch $held
            lappend new_cells $level
            lappend moved_here $level
            dict set touched [$level_net getName] $level_net
            puts [format "eco: round %d %s drives %s for %d of its loads, about %.1f %.1f" $round $name \
                [$level getName] [llength $group] $cx $cy]
        }
        $inst setDoNotTouch $held
    }
    global_connect

    # PLACEMENT
    # New clones, and cells that grew where no free sites were beside them, go to the nearest
    # free sites with every other cell locked; other cells that grew stand where free_origin
    # put them.
    if {[llength $moved_here]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst in $moved_here || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        foreach inst $moved_here {
            lassign [$inst getLocation] x y
            puts "eco: [$inst getName] [[$inst getMaster] getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
        }
    }
    check_placement
    save_stage eco_${round}_place

    # ROUTING OF THE TOUCHED NETS
    foreach name [lsort [dict keys $touched]] {
        set net [dict get $touched $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: round $round routes [dict size $touched] net(s) again"
    global_route -end_incremental
    detailed_route -droute_time_limit $route_time_limit
    filler_placement $fill_cells
    global_connect
    save_stage eco_${round}_route
    extract_parasitics -for_timing
    set touched [dict create]
}
puts "eco: every clock-path pin within $target ps after $round round(s): [dict size $resized] cell(s) resized,\
    $clone_count buffer(s) added"

# HOLD
# At FF the new levels leave their trees a few ps later than before, and hold into their
# registers from the partitions' drain ports falls. Hold repair on the extracted wires adds
# delay where an end misses the hold margin, with the layout tool's HOLD_REPAIR_OPTIONS; its
# new cells go to free sites with every other cell locked, and the nets on its new, resized
# and moved cells are routed again.
set hold_start [timing_on_extracted]
set hold_missed 0
dict for {scene sides} $hold_start {
    if {[dict get $sides min] < $hold_margin} { set hold_missed 1 }
}
set hold_cells {}
if {$hold_missed} {
    remove_fillers
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
    set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$options
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        if {![dict exists $masters $name]} {
            lappend hold_cells $inst
            lappend new_cells $inst
        } elseif {[lindex [dict get $masters $name] 0] ne [$inst getMaster] && ![dict exists $resized $name]} {
            dict set resized $name [[lindex [dict get $masters $name] 0] getName]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $hold_cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    foreach name [lsort [dict keys $touched]] {
        set net [dict get $touched $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: hold repair adds [llength $hold_cells] cell(s) and routes [dict size $touched] net(s) again"
    global_route -end_incremental
    detailed_route -droute_time_limit $route_time_limit
    filler_placement $fill_cells
    global_connect
    save_stage eco_hold_route
}

# CHECK
# Every clock-path pin within the target; at each corner, setup and hold no worse than at the
# start where they were under the flow's margins, and at least the margins elsewhere; no pin of
# a changed net over its slew limit with the scan ports free.
set failures {}
set after_timing [timing_on_extracted]
set report [open $results/eco5_clock_slew.txt a]
puts $report "\nresized: [dict size $resized], new buffers of the tree: $clone_count, hold cells: [llength $hold_cells], rounds: $round"
dict for {name start} $resized {
    puts $report [format "  %-60s %s -> %s" $name $start [[[$block findInst $name] getMaster] getName]]
}
foreach inst $new_cells {
    puts $report [format "  %-60s %s new" [$inst getName] [[$inst getMaster] getName]]
}
puts $report "\nworst slack by corner of the paths between registers, macros and partitions, in ps: start, end"
dict for {scene sides} $after_timing {
    foreach side {max min} {
        set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
        set start [dict get $before_timing $scene $side]
        set end [dict get $sides $side]
        puts $report [format "  %s %s %8.1f %8.1f" $scene $side $start $end]
        if {$end < min($start, $margin)} {
            lappend failures [format "%s %s slack %.1f ps, %.1f ps at the start" $scene $side $end $start]
        }
    }
}
set after_over [clock_pins_over $clock_limit]
puts $report "\nclock-path pins over the limit of $clock_limit ps at the end: [dict size $after_over]"
puts $report "clock-path pins over the target of $target ps at the end: [dict size [clock_pins_over $target]]"
if {[dict size [clock_pins_over $target]]} { lappend failures "clock-path pins over $target ps: [dict keys [clock_pins_over $target]]" }
close $report
unset_case_analysis [get_ports $repair_free_ports]
report_check_types -max_slew -violators > $results/eco5_slew.txt
set_case_analysis 0 [get_ports $repair_free_ports]
set changed [dict create]
foreach inst [concat $new_cells [lmap name [dict keys $resized] { $block findInst $name }]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set changed [[$iterm getNet] getName] 1 }
    }
}
set file [open $results/eco5_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_nets -of_objects [get_pins $pin]} net] || $net eq ""} continue
    if {[dict exists $changed [get_full_name $net]]} { lappend failures "$pin over its slew limit" }
}
close $file
if {[llength $failures]} { error "eco: [join $failures {; }]" }
puts "eco: clock-path pins within $target ps, and timing within its margins at every corner"
save_stage eco_check
write_verilog $results/eco_place.v

# FILL
# Each round ends with fill in place, so that its wires are extracted as they stay.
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
puts $summary "cells added [llength $new_cells], resized [dict size $resized]"
close $summary
report_cell_usage > $results/eco_cells.txt

# COMMIT AGAINST THE AXI RESET
# ECO 4's check, since the clocks of the registers that it compares may have moved.
source flow/commit_decider.tcl
set failures [check_commit_decider $results/commit_decider.txt $::env(COMMIT_WINDOW)]
if {[llength $failures]} { error "eco: [join $failures {; }]" }
puts "eco: one register decides each commit"
