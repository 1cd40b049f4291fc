# PIN ACCESS AT THE BANKS
# A bank's signal pins are 24 nm squares on M4 along one edge, and its M4 supply stripes
# begin 24 nm further in. Where a vertical track of M3 or M5 crosses a pin near the bank's
# outer edge, the router reaches the pin by a via on that track, and the via's M4 landing
# runs into the bank to the stripes' ends, which breaks spacing, corner and end-of-line
# rules there. In the partition of run 83, 1,272 of 1,659 M4 markers lay at the four banks
# whose pins such a track crosses within 2 nm of the outer edge, and none at the five whose
# tracks cross 14 nm or more from it or miss the pins; the top's eastern ghost column, with
# a track 8 nm from the edge, had most of the top's markers in the east band (run 95). A
# bank is therefore moved a few nm along its row until no such track crosses its pins
# within bank_track_clearance of the outer edge.

set bank_track_clearance 0.015     ;# um from the outer edge of a pin column
set bank_track_layers {M3 M5}
set bank_shift_reach 0.072         ;# um either way

# Tracks of a vertical layer, as origin and step in database units.
proc bank_track_pattern {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set xs [[$block findTrackGrid $layer] getGridX]
    return [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]]
}

# The pin column of a master: its signal pins' extent across the edge, in database units
# from the master's origin.
proc bank_pin_column {master} {
    set lows {}
    set highs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        lappend lows [$box xMin]
        lappend highs [$box xMax]
    }
    return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

# True if a track crosses the pin column of a bank whose left edge is at x (database units)
# within the clearance of the column's outer edge. Orientation R0 keeps the master's pin
# edge, MY mirrors it.
proc bank_track_conflict {master x orient clearance patterns} {
    lassign [bank_pin_column $master] low high
    set width [$master getWidth]
    if {$orient eq "MY"} {
        lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    set low [expr {$x + $low}]
    set high [expr {$x + $high}]
    # The outer edge is the one on the master's own edge.
    set outer [expr {abs($low - $x) < abs($x + $width - $high) ? $low : $high}]
    foreach pattern $patterns {
        lassign $pattern origin step
        set first [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
        for {set track $first} {$track <= $high} {incr track $step} {
            if {abs($track - $outer) < $clearance} { return 1 }
        }
    }
    return 0
}

# The shift, in um, for a group of abutting banks, each given as {left_um orient}: 0 if
# every bank is clear where it stands, else the middle of the nearest run of clear shifts,
# at least 8 nm long, within low and high (um), westward runs first. An error if there is
# none.
proc bank_track_shift {master banks low high} {
    global bank_track_clearance bank_track_layers bank_shift_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set patterns [lmap layer $bank_track_layers { bank_track_pattern $layer }]
    set clearance [expr {round($bank_track_clearance * $dbu)}]
    set reach [expr {round($bank_shift_reach * $dbu)}]
    set low [expr {max(-$reach, round($low * $dbu))}]
    set high [expr {min($reach, round($high * $dbu))}]
    set clear {}
    for {set shift $low} {$shift <= $high} {incr shift} {
        set ok 1
        foreach bank $banks {
            lassign $bank left orient
            if {[bank_track_conflict $master [expr {round($left * $dbu) + $shift}] $orient $clearance $patterns]} {
                set ok 0
                break
            }
        }
        dict set clear $shift $ok
    }
    if {[dict exists $clear 0] && [dict get $clear 0]} { return 0.0 }
    set best {}
    set start {}
    for {set shift $low} {$shift <= $high + 1} {incr shift} {
        set ok [expr {$shift <= $high && [dict get $clear $shift]}]
        if {$ok && $start eq ""} { set start $shift }
        if {!$ok && $start ne ""} {
            set end [expr {$shift - 1}]
            if {$end - $start + 1 >= 8} {
                set middle [expr {($start + $end) / 2}]
                # West first: a bank that moves east takes the room of the channel east of
                # it, which the next group may need.
                set key [list [expr {$middle > 0}] [expr {abs($middle)}]]
                if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                    set best $middle
                    set best_key $key
                }
            }
            set start {}
        }
    }
    if {$best eq ""} {
        error "banks at [lmap bank $banks { lindex $bank 0 }] um: no shift within reach clears their pins of tracks"
    }
    return [expr {double($best) / $dbu}]
}
