set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set core_left [[$block getCoreArea] xMin]

# CLOCK OF A FLOP
# Walks back from a clock pin through buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc synchronizer_first {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}

dict for {clock ports} $scan_chains {
    if {![dict exists $flops $clock]} { error "no scan flops on clock $clock" }

    # SERPENTINE ORDER
    # Bands across the core, taken alternately one way and back, give each chain a compact
    # patch of the floorplan once the order is cut into equal parts. A partition's bands run
    # west to east. The top's run south to north, because its flops stand in bands and
    # channels between hardened partitions, and a band from west to east would join the west
    # and east bands round the partitions once for every band.
    set band_width [expr {round($scan_band * $dbu)}]
    set across_x [expr {[info exists scan_band_axis] && $scan_band_axis eq "x"}]
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        if {$across_x} {
            set band [expr {($x - $core_left) / $band_width}]
            lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $x $inst]
        } else {
            set band [expr {($y - $core_bottom) / $band_width}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $y $inst]
        }
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] { lindex $item 3 }]

    set count [llength $ports]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set port [lindex $ports $index]
        set length [expr {($total - $start) / ($count - $index)}]
        set chain [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # A chain must not end on a synchronizer's first stage, so the nearest other flop
        # takes the last place.
        set k [expr {[llength $chain] - 1}]
        while {$k > 0 && [synchronizer_first [lindex $chain $k] $sync_first_stages]} { incr k -1 }
        set chain [linsert [lreplace $chain $k $k] end [lindex $chain $k]]

        # STITCH
        set net [port_net $block "scan_in\[$port\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [output_net $block [$inst findITerm QN]]
        }
        set out [$block findBTerm "scan_out\[$port\]"]
        set tie_net [$out getNet]
        $out disconnect
        $out connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        puts "scan: chain $port on $clock, [llength $chain] flops"
    }
}
