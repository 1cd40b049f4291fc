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
# region to every cell outside it, whatever its type, so the region is kept to the band.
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

# MEMBERS
set load_sides {}
set members {}
set named 0
set gates 0
set member_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[east_unit [$inst getName]]} {
        incr named
    } elseif {![string match u_* [$inst getName]] && [load_side $inst] == 1} {
        incr gates
    } else {
        continue
    }
    lappend members $inst
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# REGION
# The region spans the band's width. With a density set, it reaches down from the top of the
# ghost banks far enough to hold the members at that density beside the banks, past the
# horizontal channel, where both drain streams land; without one it takes the whole band.
set region_left [expr {$core_right - $east_band}]
set region_bottom $core_bottom
set region_top $core_top
if {[info exists east_region_density]} {
    set banks_area 0.0
    set banks_top $core_bottom
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $regfile_master} continue
        set box [$inst getBBox]
        set banks_area [expr {$banks_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        set banks_top [expr {max($banks_top, double([$box yMax]) / $dbu + [lindex $bank_halo 1])}]
    }
    set height [expr {($member_area / $east_region_density + $banks_area) / $east_band}]
    set region_top [expr {min($core_top, $banks_top)}]
    set region_bottom [expr {max($core_bottom, $region_top - $height)}]
}
set region [odb::dbRegion_create $block east_units]
$region setRegionType INCLUSIVE
lassign [lmap value [list $region_left $region_bottom $core_right $region_top] { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach inst $members {
    $region addInst $inst
}
puts [format "region east_units: %d named cells and %d gates, %.0f um2, from y %.1f to %.1f um" $named $gates $member_area $region_bottom $region_top]

# CONFIGURATION
# Each end of the committed configuration is held at the north end of its band, in a box as
# wide as the band and tall enough for its cells at the region density, at least the north
# band's height. Left free, both ends stood at the height of the horizontal channel, and
# the configuration took 355 of the 509 routes across the channel at x = 130 um, beside
# the particle buses that the channel is for (run 94); with a placement a little more
# crowded there, detailed routing stopped at 14,640 violations (run 98).
set core_left [expr {double([$core xMin]) / $dbu}]
set north_band_bottom $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $regfile_master} {
        set north_band_bottom [expr {max($north_band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set config_bottom $core_top
foreach {name band patterns} $config_regions {
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    if {![llength $cells]} { error "region $name: no cell matches $patterns" }
    set width [expr {$band eq "west" ? $west_band : $east_band}]
    set left [expr {$band eq "west" ? $core_left : $core_right - $east_band}]
    set height [expr {max($core_top - $north_band_bottom, $area / $config_region_density / $width)}]
    set bottom [expr {$core_top - $height}]
    set config_bottom [expr {min($config_bottom, $bottom)}]
    set config [odb::dbRegion_create $block $name]
    $config setRegionType INCLUSIVE
    lassign [lmap value [list $left $bottom [expr {$left + $width}] $core_top] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $config $x0 $y0 $x1 $y1
    foreach inst $cells { $config addInst $inst }
    puts [format "region %s: %d cells, %.0f um2, from y %.1f to %.1f um" $name [llength $cells] $area $bottom $core_top]
}
if {$config_bottom < $region_top} {
    error [format "the configuration's region reaches down to %.1f um, into the east units' region (up to %.1f um)" $config_bottom $region_top]
}

# REST OF THE BAND
# Soft blockages over the band below and above the region keep other logic from gathering
# round it, where the router's registers were drawn on a first trial (349 ps short). Repair
# may still put buffers there. The configuration's box at the band's north end stays open.
foreach {bottom top} [list $core_bottom $region_bottom $region_top $config_bottom] {
    if {$top - $bottom < 1.0} continue
    lassign [lmap value [list $region_left $bottom $core_right $top] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
