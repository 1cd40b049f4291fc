source flow/open.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# CORE
# A partition's core is sized from its synthesized cells and macros. The top's outline
# follows from the partitions' and the bands around them.
if {[info exists core_utilization]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set site_width 0.054
    set row_height 0.27
    set core_width [expr {sqrt($area / $core_utilization / $core_aspect)}]
    set sites [expr {int(ceil($core_width / $site_width))}]
    set rows [expr {2 * int(ceil($area / $core_utilization / ($sites * $site_width) / $row_height / 2))}]
    puts "core: [format %.1f $area] um2 of cells and macros, $sites sites by $rows rows"
    initialize_floorplan -site $site -sites $sites -rows $rows -core_space $core_margin
} else {
    source flow/$design\_outline.tcl
}
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_1_core

source flow/$design\_macros.tcl
save_stage 1_2_macros

source flow/$design\_pins.tcl
save_stage 1_3_pins

source flow/taps.tcl
save_stage 1_4_taps

source flow/$design\_pdn.tcl
save_stage 1_5_pdn

source flow/scan_swap.tcl

# Regions come after the scan swap, which replaces the flops.
if {[file exists flow/$design\_regions.tcl]} { source flow/$design\_regions.tcl }
save_stage floorplan
