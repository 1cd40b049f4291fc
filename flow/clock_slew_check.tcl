# CLOCK TRANSITIONS ON A ROUTED TOP
# Every clock-path pin, by the timer's own slew check at SS and FF on the routed top's
# extracted wires, must be within CLOCK_SLEW_TARGET, which lies below the constraints' limit
# on clock paths by the margin that the sign-off's extraction takes up. The check lists the
# pins over the target and over the limit, worst first.
source flow/open_corners.tcl
source flow/timing_report.tcl

read_db $::env(START)
layout_tool_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $::env(SPEF)

set target $::env(CLOCK_SLEW_TARGET)
set text [constraints_in_force $results/constraints.sdc]
if {![regexp -line {^set_max_transition -clock_path (\S+) } $text -> clock_limit]} {
    puts "CLOCK SLEW FAIL: no transition limit on clock paths in force"
    exit 1
}
set clock_limit [format %.1f $clock_limit]
if {$target >= $clock_limit} {
    puts "CLOCK SLEW FAIL: the target $target ps is not below the limit $clock_limit ps"
    exit 1
}

# The timer's slew check with the clock-path limit set to a transition: its violators whose
# limit is that transition are the clock-path pins over it.
proc clock_pins_over {slew} {
    global clock_limit
    set_max_transition -clock_path $slew [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set_max_transition -clock_path $clock_limit [all_clocks]
    set over {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit value]} continue
        if {$limit == $slew} { lappend over [list $pin $value] }
    }
    return [lsort -real -decreasing -index 1 $over]
}

# With the limit at 1 ps, every clock-path pin is a violator, so the list is whole.
set clock_pins [clock_pins_over 1]
if {![llength $clock_pins]} {
    puts "CLOCK SLEW FAIL: the timer lists no clock-path pin"
    exit 1
}
set over_limit [lmap item $clock_pins { if {[lindex $item 1] > $clock_limit} { set item } else continue }]
set over_target [lmap item $clock_pins { if {[lindex $item 1] > $target} { set item } else continue }]
set report [open $results/clock_slew.txt w]
puts $report "clock-path limit $clock_limit ps, target $target ps, SS and FF on [file tail $::env(SPEF)]"
puts $report "clock-path pins: [llength $clock_pins], the worst [lindex $clock_pins 0 0] at [format %.1f [lindex $clock_pins 0 1]] ps"
puts $report "pins over the limit: [llength $over_limit]"
puts $report "pins over the target: [llength $over_target]"
foreach item $over_target { puts $report [format "  %-60s %6.1f ps" {*}$item] }
close $report
puts "clock-path limit $clock_limit ps, target $target ps; [llength $clock_pins] clock-path pins,\
    the worst [lindex $clock_pins 0 0] at [format %.1f [lindex $clock_pins 0 1]] ps"
foreach item [lrange $over_target 0 19] { puts [format "  %-60s %6.1f ps" {*}$item] }
if {[llength $over_target]} {
    puts "CLOCK SLEW FAIL: [llength $over_target] clock-path pin(s) over $target ps, [llength $over_limit] of them over\
        the limit of $clock_limit ps; the worst is [lindex $over_target 0 0] at [format %.1f [lindex $over_target 0 1]] ps"
    exit 1
}
puts "CLOCK SLEW PASS: every one of [llength $clock_pins] clock-path pins within $target ps at SS and FF,\
    the worst [lindex $clock_pins 0 0] at [format %.1f [lindex $clock_pins 0 1]] ps"
