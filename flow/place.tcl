source flow/open.tcl

read_db $::env(FLOORPLAN)
layout_tool_settings
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# PARTIAL BLOCKAGES
# A partial blockage caps the share of its box, in percent, that global placement fills.
# The legalizer and the placement check read it as a hard blockage over the taps, so it is
# removed again once the cells are spread.
set partial_blockages {}
if {[info exists place_blockages]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {box density} $place_blockages {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $density
        lappend partial_blockages $blockage
    }
}

# BANK CHANNELS
# The accumulators gather in the channels of rows between the banks' pin edges, which
# global placement filled to the brim, and detailed routing then failed at the channels'
# mouths. A partial blockage caps each channel narrower than the set width.
if {[info exists bank_channel_density]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $regfile_master} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round([lindex $bank_halo 0] * $dbu)}]
    set widest [expr {round($bank_channel_width * $dbu)}]
    dict for {bottom banks} $rows {
        set banks [lsort -integer -index 0 $banks]
        foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
            set x0 [expr {[lindex $left 1] + $halo}]
            set x1 [expr {[lindex $right 0] - $halo}]
            if {$x1 - $x0 <= 0 || $x1 - $x0 > $widest} continue
            set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 [lindex $left 2]]
            $blockage setMaxDensity $bank_channel_density
            lappend partial_blockages $blockage
        }
    }
}

# GLOBAL PLACEMENT
# The placer's own buffering and sizing on the way put about 10,000 inverters on the
# partition's short nets, which the repair after placement does not need, so the netlist is
# left to that repair. Cells swell where global routes crowd.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
foreach blockage $partial_blockages {
    odb::dbBlockage_destroy $blockage
}
save_stage 2_1_global

# SCAN CHAINS
source flow/scan_stitch.tcl
save_stage 2_2_scan
source flow/checks.tcl
write_verilog $results/gplace.v

# PORT BUFFERS
# A level that names a port buffer gets a buffer on every port. buffer_ports leaves out
# scan_en, which the constraints hold at 0, so its buffer goes in by hand. Repair would fold
# the port buffers into the logic behind them, so they and their port nets are kept as they are.
if {[info exists port_buffer]} {
    buffer_ports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[lindex [[$block findBTerm $scan_enable] getBPins] 0] getBBox]
    set location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMax]) / $dbu + 1.5}]]
    insert_buffer -net $scan_enable -buffer_cell $port_buffer -location $location \
        -buffer_name scan_en_port -net_name scan_en_port
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
}

# REPAIR
# Slew, load and fanout first, then setup against the ideal clock, then the limits again
# for the cells that setup repair added. The functional constraints hold scan_en at 0, so
# its net is buffered only with -case_ports.
# Repair stops at the level's utilization cap, so that a design that misses by far shows its
# paths instead of filling the rows with buffers.
estimate_parasitics -placement
repair_design -case_ports -max_utilization $repair_utilization
repair_timing -setup -max_utilization $repair_utilization
repair_design -case_ports -max_utilization $repair_utilization

# REGIONS
# Cells that repair adds join no region, and the legalizer would push them out of the
# regions' boxes. Each one that stands in a box joins that region first.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set regions [$block getRegions]
    if {[llength $regions] == 0} return
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach region $regions {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $region addInst $inst
                    break
                }
            }
            if {[$inst getRegion] ne "NULL"} break
        }
    }
}

# DETAILED PLACEMENT
# Legalizing moves cells by up to ten microns, which can stretch a weak driver's wire past
# the slew limit, so the limits are repaired once more on the legal placement.
adopt_region_cells
detailed_placement
estimate_parasitics -placement
repair_design -case_ports -max_utilization $repair_utilization
adopt_region_cells
detailed_placement
check_placement
save_stage place
write_verilog $results/place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1 > $results/place_timing.txt
report_worst_slack -max -digits 1 > $results/place_summary.txt
report_tns -max -digits 1 >> $results/place_summary.txt
report_worst_slack -min -digits 1 >> $results/place_summary.txt
report_design_area >> $results/place_summary.txt
set summary [open $results/place_summary.txt a]
puts $summary "slew violations [sta::max_slew_violation_count]"
puts $summary "capacitance violations [sta::max_capacitance_violation_count]"
puts $summary "fanout violations [sta::max_fanout_violation_count]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $results/place_summary.txt
report_cell_usage > $results/place_cells.txt
