set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# BANK ORIENTATION
# The master's signal pins tell which of its edges carries them. A bank facing west
# shows that edge to the west.
set master [[ord::get_db] findMaster $regfile_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set pin_edge_x {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    lappend pin_edge_x [[$mterm getBBox] xMin]
}
set pins_on_west [expr {[tcl::mathfunc::max {*}$pin_edge_x] < [$master getWidth] / 2}]
set orient_facing [expr {$pins_on_west ? {west R0 east MY} : {west MY east R0}}]

# BANK ROWS
# A row is read from west to east. A fixed channel keeps its width, and the width that
# is left is shared equally by the channels marked "channel".
set channel_min [expr {$bank_rows_min + 2 * [lindex $bank_halo 0]}]
set slots {}
dict for {edge items} $bank_rows {
    set fixed 0.0
    set shared 0
    foreach item $items {
        if {$item in {west east}} {
            set fixed [expr {$fixed + $bank_width}]
        } elseif {$item eq "channel"} {
            incr shared
        } else {
            set fixed [expr {$fixed + $item}]
        }
    }
    set share [expr {$shared ? ($core_right - $core_left - $fixed) / $shared : 0.0}]
    set x $core_left
    foreach item $items {
        if {$item in {west east}} {
            set left [expr {round($x * 1000) / 1000.0}]
            lappend slots [list $left $edge $item]
            set x [expr {$left + $bank_width}]
            continue
        }
        set width [expr {$item eq "channel" ? $share : $item}]
        if {$width < $channel_min - 0.01} {
            error "bank row $edge: a channel of [format %.2f $width] um is under $channel_min um"
        }
        set x [expr {$x + $width}]
    }
    if {$x > $core_right + 0.01} {
        error "bank row $edge is [format %.2f [expr {$x - $core_left}]] um wide, the core [format %.2f [expr {$core_right - $core_left}]] um"
    }
}

# PIN ACCESS
# Each group of abutting banks moves a few nm along its row, as flow/bank_tracks.tcl
# says, keeping to the core and to the least channel beside it.
source flow/bank_tracks.tcl
set moved {}
foreach edge [dict keys $bank_rows] {
    set row [lsort -real -index 0 [lmap slot $slots { if {[lindex $slot 1] ne $edge} continue; set slot }]]
    set groups {}
    set group {}
    foreach slot $row {
        if {[llength $group] && [lindex $slot 0] - ([lindex $group end 0] + $bank_width) > 0.001} {
            lappend groups $group
            set group {}
        }
        lappend group $slot
    }
    lappend groups $group
    set west_limit $core_left
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set left [lindex $group 0 0]
        set right [expr {[lindex $group end 0] + $bank_width}]
        set next [lindex $groups [expr {$index + 1}]]
        set east_limit [expr {[llength $next] ? [lindex $next 0 0] : $core_right}]
        set west_gap [expr {$left - $west_limit}]
        set east_gap [expr {$east_limit - $right}]
        set low [expr {$west_gap < 0.001 ? 0.0 : -max(0.0, $west_gap - $channel_min)}]
        set high [expr {$east_gap < 0.001 ? 0.0 : max(0.0, $east_gap - $channel_min)}]
        set banks [lmap slot $group { list [lindex $slot 0] [dict get $orient_facing [lindex $slot 2]] }]
        set shift [bank_track_shift $master $banks $low $high]
        foreach slot $group {
            lassign $slot slot_left slot_edge slot_facing
            lappend moved [list [expr {round(($slot_left + $shift) * 1000) / 1000.0}] $slot_edge $slot_facing]
        }
        if {$shift != 0.0} {
            puts [format "banks: %s row, %d bank(s) from %.3f um moved %+.0f nm" $edge [llength $group] $left [expr {$shift * 1000}]]
        }
        set west_limit [expr {$right + $shift}]
    }
}
set slots $moved

# PLACE BANKS
# Banks that take the same column products (the same inner generate index, x) go to
# neighbouring slots, so banks are sorted by the name's last index first and slots by
# their place from west to east.
set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} continue
    set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] { set index }]
    lappend keyed [list [lreverse $indices] $inst]
}
set banks [lmap item [lsort -index 0 -dictionary $keyed] { lindex $item 1 }]
if {[llength $slots] != [llength $banks]} {
    error "bank rows hold [llength $slots] banks, the netlist has [llength $banks]"
}
foreach slot [lsort -real -index 0 $slots] inst $banks {
    lassign $slot left edge facing
    # place_macro moves a macro up onto the 48 nm tracks of its pin layer, so a bank
    # flush with the north edge starts on the track below.
    if {$edge eq "north"} {
        set y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
    } else {
        set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation [dict get $orient_facing $facing]
    $inst setPlacementStatus LOCKED
}
