set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# PARTITIONS
# The north row stands in R0 and the south row in MX, so both rows show their clock and
# particle pins to the horizontal channel.
set master [[ord::get_db] findMaster deposit]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
# place_macro moves a block up onto the tracks of its pin layers. The west column and the
# south row are placed first; the east column and the north row then start on the 48 nm
# track at or below one channel from them, read back, so that rounding never widens a
# channel beyond its setting (the north band takes what rounding leaves of the core).
proc place_partition {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set first_x {}
set first_y {}
foreach {name place} $partitions {
    lassign $place column row orient
    if {$column eq "west" && $row eq "south"} {
        lassign [place_partition $name [expr {$core_left + $west_band}] $core_bottom $orient] first_x first_y
    }
}
if {$first_x eq ""} { error "partitions: none stands west and south" }
set east_x [expr {floor(($first_x + $partition_width + $channel) / 0.048) * 0.048}]
set north_y [expr {floor(($first_y + $partition_height + $channel) / 0.048) * 0.048}]
foreach {name place} $partitions {
    lassign $place column row orient
    if {$column eq "west" && $row eq "south"} continue
    set x [expr {$column eq "east" ? $east_x : $first_x}]
    set y [expr {$row eq "north" ? $north_y : $first_y}]
    lassign [place_partition $name $x $y $orient] placed_x placed_y
    if {abs($placed_x - $x) > 0.001 || abs($placed_y - $y) > 0.001} {
        error "partitions: $name moved from ($x, $y) to ($placed_x, $placed_y) um"
    }
}
puts [format "partitions: channels %.3f um between the columns and %.3f um between the rows, north band %.3f um" \
    [expr {$east_x - $first_x - $partition_width}] [expr {$north_y - $first_y - $partition_height}] \
    [expr {$core_top - $north_y - $partition_height}]]

# GHOST BANKS
# Two columns of two against the east core edge, above the out_ pins, which are centred on
# the horizontal channel. Pins face west: the western column's towards the ghost unit, the
# eastern column's into the channel of rows between the columns.
set master [[ord::get_db] findMaster $regfile_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set pin_edge_x {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    lappend pin_edge_x [[$mterm getBBox] xMin]
}
set pins_on_west [expr {[tcl::mathfunc::max {*}$pin_edge_x] < [$master getWidth] / 2}]
set orient [expr {$pins_on_west ? "R0" : "MY"}]

set bank_by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master} { dict set bank_by_name [$inst getName] $inst }
}
set names [lsort -dictionary [dict keys $bank_by_name]]
set channel_middle [expr {($first_y + $partition_height + $north_y) / 2}]
set stack_bottom [expr {$channel_middle + $out_pin_span / 2 + 2 * [lindex $bank_halo 1]}]
set columns [list [expr {$core_right - 2 * $bank_width - $ghost_bank_gap}] [expr {$core_right - $bank_width}]]
# Each column moves a few nm to keep the vertical tracks off its pins' outer edge, as
# flow/bank_tracks.tcl says; the eastern column stays flush with the core edge.
source flow/bank_tracks.tcl
set columns [lmap x $columns high [list $bank_shift_reach 0.0] {
    set shift [bank_track_shift $master [list [list $x $orient]] -$bank_shift_reach $high]
    if {$shift != 0.0} { puts [format "banks: column at %.3f um moved %+.0f nm" $x [expr {$shift * 1000}]] }
    expr {round(($x + $shift) * 1000) / 1000.0}
}]
set index 0
foreach name $names {
    set x [lindex $columns [expr {$index % 2}]]
    set y [expr {$stack_bottom + ($index / 2) * ($bank_height + 2 * [lindex $bank_halo 1])}]
    place_macro -macro_name $name -location [list $x [expr {floor($y / 0.048) * 0.048}]] -orientation $orient
    [dict get $bank_by_name $name] setPlacementStatus LOCKED
    incr index
}

# CHANNELS
# The channels carry the particle buses and their repeaters, and the north band the
# committed configuration on its way from the west band to the ghost unit. Soft blockages
# keep the placer's logic in the bands, and leave the channels to the buffers that repair
# puts there.
set column_gap_left [expr {$first_x + $partition_width}]
set row_gap_bottom [expr {$first_y + $partition_height}]
set row_gap_top $north_y
set north_row_top [expr {$row_gap_top + $partition_height}]
set channels [list \
    [list $column_gap_left $core_bottom $east_x $north_row_top] \
    [list $first_x $row_gap_bottom [expr {$core_right - $east_band}] $row_gap_top] \
    [list $first_x $north_row_top [expr {$core_right - $east_band}] $core_top]]
foreach box $channels {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
