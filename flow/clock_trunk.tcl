# CLOCK TRUNK
# The top's clock runs from its port up the vertical channel to the channels' crossing,
# and from there along the horizontal channel west and east: to a buffer at each column's
# partition clock pins, which face the horizontal channel, and on to the mouths of the
# channel at the west and the east band, where the tree builder takes over. The trunk
# buffers stand at most about 60 um apart, so no trunk net is long enough for its routed
# delay to stray far from the estimate. Left to itself, the builder ran the root to the
# east band's edge and back west over the partitions on single nets of 220 and 277 um,
# and the arrivals that it balanced to 23 ps on estimates spread over 104 to 136 ps on the
# routed tree (run 94).
#
# build_clock_trunk builds the trunk and moves the clock port's sinks onto its taps, and
# returns the tap nets and the gated nets behind them, for clock_tree_synthesis -clk_nets.
# balance_clock_trunk then pads the branches that come early with delay buffers.

proc trunk_um {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {round($value * $dbu)}]
}

proc trunk_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock trunk: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [trunk_um [expr {$x - double([$master getWidth]) / 2 / [$block getDbUnitsPerMicron]}]] [trunk_um $y]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $output_net
        }
    }
    return $output_net
}

# The geometry comes from the placed partitions: the channels lie between their columns
# and rows, and each partition's clock pin is read from the layout.
proc build_clock_trunk {port buffer root_buffer reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::regfile_master} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 4} { error "clock trunk: [llength $partitions] partitions, not 4" }
    set lefts [lsort -unique -integer [lmap inst $partitions { [$inst getBBox] xMin }]]
    set rights [lsort -unique -integer [lmap inst $partitions { [$inst getBBox] xMax }]]
    set bottoms [lsort -unique -integer [lmap inst $partitions { [$inst getBBox] yMin }]]
    set tops [lsort -unique -integer [lmap inst $partitions { [$inst getBBox] yMax }]]
    set west_mouth [expr {double([lindex $lefts 0]) / $dbu}]
    set east_mouth [expr {double([lindex $rights end]) / $dbu}]
    set centre_x [expr {double([lindex $rights 0] + [lindex $lefts end]) / 2 / $dbu}]
    set centre_y [expr {double([lindex $tops 0] + [lindex $bottoms end]) / 2 / $dbu}]

    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set port_y [expr {double([$pin_box yMax]) / $dbu}]
    if {abs($port_x - $centre_x) > 1.0} {
        error "clock trunk: $port enters at x = $port_x um, not at the vertical channel ($centre_x um)"
    }
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }

    # The vertical run: a root buffer at the port and repeaters up to the crossing.
    set net [trunk_buffer ${port}_trunk_root $root_buffer $centre_x [expr {$port_y + 1.0}] $port_net]
    set steps [expr {int(ceil(($centre_y - $port_y) / $reach))}]
    for {set step 1} {$step < $steps} {incr step} {
        set y [expr {$port_y + ($centre_y - $port_y) * $step / $steps}]
        set net [trunk_buffer ${port}_trunk_up$step $buffer $centre_x $y $net]
    }
    set centre [trunk_buffer ${port}_trunk_centre $buffer $centre_x $centre_y $net]

    # Along the horizontal channel: a buffer at each column's partition pins, and the band
    # branch with repeaters to the channel's mouth.
    set taps {}
    foreach side {west east} mouth [list $west_mouth $east_mouth] {
        set column {}
        foreach inst $partitions {
            set box [$inst getBBox]
            set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            if {($side eq "west") == ($middle < $centre_x)} { lappend column $inst }
        }
        set pin_box [[[lindex $column 0] findITerm $port] getBBox]
        set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
        set partition_net [trunk_buffer ${port}_trunk_${side}_partitions $buffer $pin_x $centre_y $centre]
        dict set taps ${side}_partitions [list $partition_net $column]
        set net $centre
        set steps [expr {int(ceil(abs($mouth - $centre_x) / $reach))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set x [expr {$centre_x + ($mouth - $centre_x) * $step / $steps}]
            set net [trunk_buffer ${port}_trunk_${side}$step $buffer $x $centre_y $net]
        }
        dict set taps ${side}_band [list $net {}]
    }

    # Sinks: each partition's pin on its column's buffer, everything else on the band
    # branch of its side of the vertical channel.
    set moved [dict create]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set side [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu < $centre_x ? "west" : "east"}]
        set key [expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::regfile_master ? "${side}_partitions" : "${side}_band"}]
        $iterm disconnect
        $iterm connect [lindex [dict get $taps $key] 0]
        dict incr moved $key
    }
    dict for {key count} $moved { puts "clock trunk: $count sinks of $port on the $key tap" }

    # Gated nets behind the band taps get trees of their own.
    set gated {}
    foreach key {west_band east_band} {
        foreach iterm [[lindex [dict get $taps $key] 0] getITerms] {
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm GCLK]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gated [[$output getNet] getName] }
        }
    }
    puts "clock trunk: [llength $gated] gated nets behind the band taps"
    set ::clock_trunk_taps $taps
    set ::clock_trunk_port $port
    set ::clock_trunk_centre_x $centre_x
    return [concat [lmap key {west_band east_band} { [lindex [dict get $taps $key] 0] getName }] $gated]
}

# Mean late arrival at SS on the register clock pins of a tap's band side, or at the
# partition clock pins plus the partitions' own insertion delay.
proc trunk_mean_arrival {key insertion} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set times {}
    lassign [dict get $::clock_trunk_taps $key] net column
    if {[llength $column]} {
        foreach inst $column {
            set pin [get_pins [$inst getName]/$::clock_trunk_port]
            with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
            if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times [expr {$late + $insertion}]
            }
        }
    } else {
        set side [lindex [split $key _] 0]
        foreach pin [all_registers -clock [get_clocks $::clock_trunk_port] -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::regfile_master} continue
            set box [$inst getBBox]
            set pin_side [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu < $::clock_trunk_centre_x ? "west" : "east"}]
            if {$pin_side ne $side} continue
            with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
            if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times $late
            }
        }
    }
    if {![llength $times]} { error "clock trunk: no clock pin on the $key tap" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The nets behind the clock gates that a net drives.
proc trunk_gated_nets {net} {
    set gated {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gated [[$output getNet] getName] }
    }
    return $gated
}

# BALANCE
# The partitions' registers come the partitions' own insertion delay after their clock
# pins. The latest branch sets the aim, and each branch more than half a step ahead of it
# gets a delay buffer ahead of its tap's buffer, round by round, until all are within half a
# step. The aim stays where the first round found it, so that a branch that a buffer takes
# past it does not draw the others after it.
proc balance_clock_trunk {insertion cell step} {
    set block [ord::get_db_block]
    set keys {west_band east_band west_partitions east_partitions}
    set added 0
    set aim {}
    for {set round 0} {$round < 40} {incr round} {
        estimate_parasitics -placement
        set means [dict create]
        foreach key $keys { dict set means $key [trunk_mean_arrival $key $insertion] }
        if {$aim eq ""} { set aim [tcl::mathfunc::max {*}[dict values $means]] }
        puts "clock trunk: round $round, [join [lmap key $keys { format {%s %.1f} $key [dict get $means $key] }] {, }] ps"
        set padded 0
        foreach key $keys {
            if {$aim - [dict get $means $key] <= $step / 2.0} continue
            # The delay buffer goes ahead of the tap's buffer, which keeps driving the tap.
            set net [lindex [dict get $::clock_trunk_taps $key] 0]
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set input {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set input [$driver getName]/[[$iterm getMTerm] getName] }
            }
            insert_buffer -load_pins [get_pins $input] -buffer_cell $cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${key}_trunk_delay_$added -net_name ${key}_trunk_delayed_$added
            incr added
            incr padded
        }
        if {!$padded} break
    }
    puts "clock trunk: $added delay buffers"
    return $added
}

# The partitions' insertion delay: the first value of the max_clock_tree_path table of
# the clock pin in the slow view.
proc partition_insertion_delay {view port} {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp -indices "pin\\(\"?$port\"?\\)" $text where]} { error "clock trunk: no pin $port in $view" }
    set tail [string range $text [lindex $where 0] end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $tail -> value]} {
        error "clock trunk: no max_clock_tree_path for $port in $view"
    }
    return $value
}
