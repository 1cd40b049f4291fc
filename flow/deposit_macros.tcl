set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# BANK ORIENTATION
# The master's signal pins tell which of its edges carries them. A column facing west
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

# BANK COLUMNS
# Columns are laid from the east core edge westwards. A channel of rows opens only where
# two pin edges face each other.
set facings {}
set facing $bank_facing
foreach column $bank_columns {
    lappend facings $facing
    set facing [expr {$facing eq "west" ? "east" : "west"}]
}
set column_left {}
set right $core_right
for {set i [expr {[llength $bank_columns] - 1}]} {$i >= 0} {incr i -1} {
    set left [expr {$right - $bank_width}]
    set column_left [linsert $column_left 0 $left]
    if {$i > 0 && [lindex $facings $i] eq "west" && [lindex $facings $i-1] eq "east"} {
        set right [expr {$left - $bank_channel}]
    } else {
        set right $left
    }
}

# PLACE BANKS
# Banks fill the columns west to east, each from its anchoring edge inwards. Banks that
# take the same column products (the same inner generate index, x) go to neighbouring
# slots, so the sort key is the name's last index first.
set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} continue
    set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] { set index }]
    lappend keyed [list [lreverse $indices] $inst]
}
set banks [lmap item [lsort -index 0 -dictionary $keyed] { lindex $item 1 }]
set slot 0
foreach column $bank_columns left $column_left facing $facings {
    lassign $column count anchor
    for {set k 0} {$k < $count} {incr k} {
        set inst [lindex $banks $slot]
        incr slot
        # place_macro moves a macro up onto the 48 nm tracks of its pin layer, so a bank
        # flush with the north edge starts on the track below.
        if {$anchor eq "north"} {
            set y [expr {floor(($core_top - ($k + 1) * $bank_height) / 0.048) * 0.048}]
        } else {
            set y [expr {$core_bottom + $k * $bank_height}]
        }
        place_macro -macro_name [$inst getName] -location [list $left $y] -orientation [dict get $orient_facing $facing]
        $inst setPlacementStatus LOCKED
    }
}
if {$slot != [llength $banks]} {
    error "bank columns hold $slot banks, the netlist has [llength $banks]"
}
