# Worst and total negative slack of setup and hold at each corner, in ps.
proc report_corners {file} {
    set out [open $file a]
    foreach scene [sta::scenes] {
        foreach side {max min} check {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%s %s worst %.1f total %.1f" [$scene name] $check $worst $total]
        }
    }
    close $out
}

# Clock arrival at the clock pins of the registers and macros at each corner, midway between
# early and late, and the largest slew there, in ps.
proc report_clock_sinks {file} {
    set out [open $file a]
    set flops {}
    set macros {}
    foreach cell [get_cells *] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend macros {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
        }
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend flops $pin
        }
    }
    foreach scene [sta::scenes] {
        foreach group {flops macros} {
            set times {}
            foreach pin [set $group] {
                with_output_to_variable text { report_arrival -scene [$scene name] -digits 3 $pin }
                if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%s %s %d pins, arrival mean %.1f, least %.1f, most %.1f, spread %.1f" \
                [$scene name] $group [llength $times] $mean [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
    }
    set slews [lmap pin [concat $flops $macros] { get_property $pin slew_max }]
    puts $out [format "largest slew at a clock pin %.1f" [tcl::mathfunc::max {*}$slews]]
    close $out
}
