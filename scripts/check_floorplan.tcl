# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with LEVEL and DEF set.
# Holds a placed layout to its level's floorplan and scan settings and exits 1 on a miss.

source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc result {ok text} {
    global misses
    puts [format "%-5s %s" [expr {$ok ? "ok" : "MISS"}] $text]
    if {!$ok} { incr misses }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
    set box [$inst getBBox]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$used / $core_area}]
if {[info exists core_utilization]} {
    result [expr {$utilization >= $core_utilization && $utilization <= $placed_utilization_max}] \
        [format "utilization %.1f%%, between %.0f%% and %.0f%%" [expr {100 * $utilization}] \
            [expr {100 * $core_utilization}] [expr {100 * $placed_utilization_max}]]
} else {
    set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
    lassign $outline_ratio low high
    result [expr {$ratio >= $low && $ratio <= $high}] \
        [format "outline %.1f x %.1f um, ratio %.2f between %.2f and %.2f" [um [$die dx]] [um [$die dy]] $ratio $low $high]
    result 1 [format "utilization %.1f%% (partitions count as macros)" [expr {100 * $utilization}]]
}

# KEEP-OUTS
# No cell but a tap may enter the halo of a bank or a partition.
lassign $bank_halo halo_x halo_y
set banks [lmap inst $macros { expr {[[$inst getMaster] getName] eq $regfile_master ? $inst : [continue]} }]
set intruders 0
foreach bank $macros {
    set box [$bank getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst $cells {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
    }
}
result [expr {$intruders == 0}] "halos of [llength $macros] macros: $intruders cells inside"

# ROWS BESIDE BANKS
# A bank stands flush with the core edge or another macro on each side, or has at least
# the set width of rows beside it. A gap narrower than one site holds no row: banks move a
# few nm off their tracks (flow/bank_tracks.tcl), which can leave such a sliver.
if {[info exists bank_rows_min]} {
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set narrow {}
    foreach bank $banks {
        set box [$bank getBBox]
        set west [um [expr {[$box xMin] - [$core xMin]}]]
        set east [um [expr {[$core xMax] - [$box xMax]}]]
        foreach other $macros {
            if {$other eq $bank} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            if {[$obox xMax] <= [$box xMin]} { set west [expr {min($west, [um [expr {[$box xMin] - [$obox xMax]}]])}] }
            if {[$obox xMin] >= [$box xMax]} { set east [expr {min($east, [um [expr {[$obox xMin] - [$box xMax]}]])}] }
        }
        foreach gap [list $west $east] {
            if {$gap >= $site_width && $gap - 2 * $halo_x < $bank_rows_min - 0.01} { lappend narrow [$bank getName] }
        }
    }
    result [expr {[llength $narrow] == 0}] "rows beside banks at least $bank_rows_min um or none: [llength $narrow] short [lsort -unique $narrow]"
}

# MACRO ORIENTATION
# Each bank's pins face rows, not the core edge or another macro.
set blocked {}
foreach bank $banks {
    set box [$bank getBBox]
    set pin_x {}
    foreach iterm [$bank getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lappend pin_x [[$iterm getBBox] xMin]
    }
    set side [expr {[tcl::mathfunc::max {*}$pin_x] < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set free [expr {$side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
    foreach other $macros {
        if {$other eq $bank} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$obox xMax] <= $edge} { set free [expr {min($free, $edge - [$obox xMax])}] }
        if {$side eq "east" && [$obox xMin] >= $edge} { set free [expr {min($free, [$obox xMin] - $edge)}] }
    }
    if {[um $free] < 2 * $halo_x} { lappend blocked "[$bank getName] [$bank getOrient]" }
}
result [expr {[llength $blocked] == 0}] "bank pins face rows: [llength $blocked] blocked $blocked"

if {[info exists partitions]} {
    set wrong {}
    foreach {name place} $partitions {
        set orient [lindex $place 2]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getOrient] ne $orient} { lappend wrong $name }
    }
    result [expr {[llength $wrong] == 0}] "partition orientations as set: [llength $wrong] wrong $wrong"
    set gaps {}
    foreach {a b} {u_deposit0 u_deposit1 u_deposit2 u_deposit3} {
        lappend gaps [um [expr {[[[$block findInst $b] getBBox] xMin] - [[[$block findInst $a] getBBox] xMax]}]]
    }
    foreach {a b} {u_deposit2 u_deposit0 u_deposit3 u_deposit1} {
        lappend gaps [um [expr {[[[$block findInst $b] getBBox] yMin] - [[[$block findInst $a] getBBox] yMax]}]]
    }
    result [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_max}] "channels [lsort -unique [lmap g $gaps { format %.2f $g }]] um, at most $channel_max"
}

# PIN SIDES
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    set expected ""
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    if {$expected eq "" || $expected ni $sides} { lappend wrong $name }
}
result [expr {[llength $wrong] == 0}] "pins on their edges: [llength $wrong] elsewhere [lrange $wrong 0 9]"

if {$design eq "deposit"} {
    set skewed 0
    foreach bterm [$block getBTerms] {
        if {![regsub {^drain_in_} [$bterm getName] drain_out_ twin]} continue
        set other [$block findBTerm $twin]
        if {$other eq "NULL"} continue
        set y0 [[[lindex [$bterm getBPins] 0] getBBox] yMin]
        set y1 [[[lindex [$other getBPins] 0] getBBox] yMin]
        if {$y0 != $y1} { incr skewed }
    }
    result [expr {$skewed == 0}] "drain_in and drain_out pins at matching heights: $skewed apart"
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    result [expr {$offset < 1.0}] [format "clock pin %.2f um from the middle of the south edge" $offset]
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN, and through the buffers
# and inverters that repair put on the way, to its scan_out port.
proc next_stop {net} {
    set queue [list $net]
    set port {}
    for {set k 0} {$k < [llength $queue] && $k < 512} {incr k} {
        set net [lindex $queue $k]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { set port [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $queue} { lappend queue $out }
            }
        }
    }
    return $port
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set stitched 0
dict for {clock ports} $scan_chains {
    foreach port $ports {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set last ""
        set end ""
        while {$net ne "NULL"} {
            set stop [next_stop $net]
            if {[lindex $stop 0] ne "flop"} { set end [lindex $stop 1]; break }
            set last [lindex $stop 1]
            incr length
            set net [[$last findITerm QN] getNet]
        }
        set ends_on_sync 0
        foreach pattern $sync_first_stages {
            if {$last ne "" && [string match $pattern [$last getName]]} { set ends_on_sync 1 }
        }
        result [expr {$end eq "scan_out\[$port\]" && $length > 0 && !$ends_on_sync}] \
            "chain $port on $clock: $length flops from scan_in\[$port\] to [expr {$end eq "" ? "nowhere" : $end}]"
        incr stitched $length
    }
}
result [expr {$stitched == $scan_flops}] "scan flops on chains: $stitched of $scan_flops"

# ROUTING LAYERS
# The flow's signal layers end on the specification's top layer, and no pin lies above it.
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set highest [lindex [split $signal_layers -] 1]
result [expr {$highest eq $top_layer}] "signal layers $signal_layers end on the specification's $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
result [expr {$above == 0}] "signal pins above $top_layer: $above"

puts "[expr {$misses ? "FAILED" : "PASSED"}]: $misses misses"
exit [expr {$misses ? 1 : 0}]
