set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# CLOCK
# clk enters at the middle of the south edge, where the vertical channel begins.
set partition_width [expr {double([[[ord::get_db] findMaster deposit] getWidth]) / $dbu}]
set channel_left [expr {$core_left + $west_band + $partition_width}]
set channel_middle [expr {$channel_left + $channel / 2}]
place_pin -pin_name clk -layer $pin_layers_vertical -location [list $channel_middle $die_bottom] -force_to_die_boundary

# EDGES
# Ingress on the west edge, AXI4-Lite on the north edge above the west band where its
# block sits, reset, test and the other scan chains in the vertical channel's mouth on the
# south edge.
set_io_pin_constraint -pin_names [get_ports {in_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {s_axi_* axi_clk axi_rst_n}] \
    -region top:[expr {double([$die xMin]) / $dbu}]-[expr {$core_left + $west_band}]
set south_ports [get_ports {rst_n scan_en test_mode}]
set west_scan_ports {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set west 0
    foreach pattern [dict get $pin_sides west] {
        if {[string match $pattern [get_full_name $port]]} { set west 1 }
    }
    if {$west} { lappend west_scan_ports $port } else { lappend south_ports $port }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_left-[expr {$channel_left + $channel}]

# The west partitions' chains leave at the west mouth of the horizontal channel, which
# their scan pins face. At the south mouth the tail of u_deposit0's chain 3 ran 185 um and
# missed its output budget by 7.3 ps (run 101).
set partition_height [expr {double([[[ord::get_db] findMaster deposit] getHeight]) / $dbu}]
set channel_bottom [expr {double([$core yMin]) / $dbu + $partition_height}]
set_io_pin_constraint -pin_names $west_scan_ports -region left:$channel_bottom-[expr {$channel_bottom + $channel}]

# The drain leaves on the east edge below the ghost banks, centred on the horizontal
# channel, where both drain streams land and the formatter stands.
set channel_middle [expr {$channel_bottom + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports {out_*}] \
    -region right:[expr {$channel_middle - $out_pin_span / 2}]-[expr {$channel_middle + $out_pin_span / 2}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
