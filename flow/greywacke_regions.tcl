set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# EAST UNITS
# The drain merge, the ghost unit and the formatter are held in the east band. Left free,
# the placer drew registers of theirs towards the configuration in the west band, and paths
# from the ghost banks crossed the die there and back. The netlist is flat, so a gate joins
# them when every register, macro and port that it drives is theirs. The placer closes a
# region to every cell outside it, whatever its type, so the region takes the whole band and
# leaves the west band and the channels to the rest.
proc east_unit {name} {
    global east_units east_free
    foreach pattern $east_free {
        if {[string match $pattern $name]} { return 0 }
    }
    foreach unit $east_units {
        if {[string match $unit.* $name]} { return 1 }
    }
    return 0
}

# 1 for loads in the east units only, 2 for others only, 3 for both
proc load_side {inst} {
    global load_sides
    if {[dict exists $load_sides $inst]} { return [dict get $load_sides $inst] }
    dict set load_sides $inst 0
    set side 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            set side [expr {$side | ([string match out_* [$bterm getName]] ? 1 : 2)}]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set name [$other getName]
            if {[east_unit $name]} {
                set side [expr {$side | 1}]
            } elseif {[string match u_* $name] || [[$other getMaster] isSequential]} {
                set side [expr {$side | 2}]
            } else {
                set side [expr {$side | [load_side $other]}]
            }
        }
    }
    dict set load_sides $inst $side
    return $side
}

# REGION
set region [odb::dbRegion_create $block east_units]
$region setRegionType INCLUSIVE
set box [list [expr {$core_right - $east_band}] $core_bottom $core_right $core_top]
lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1

# MEMBERS
set load_sides {}
set named 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[east_unit [$inst getName]]} {
        $region addInst $inst
        incr named
    } elseif {![string match u_* [$inst getName]] && [load_side $inst] == 1} {
        $region addInst $inst
        incr gates
    }
}
puts "region east_units: $named named cells and $gates gates"
