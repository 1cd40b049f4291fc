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
# block sits, reset, scan and test in the vertical channel's mouth on the south edge. The
# drain leaves on the east edge above and below the ghost bank column.
set_io_pin_constraint -pin_names [get_ports {in_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {s_axi_* axi_clk axi_rst_n}] \
    -region top:[expr {double([$die xMin]) / $dbu}]-[expr {$core_left + $west_band}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
    -region bottom:$channel_left-[expr {$channel_left + $channel}]

set banks_bottom [expr {double([$core yMax]) / $dbu}]
set banks_top [expr {double([$core yMin]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} continue
    set box [$inst getBBox]
    set banks_bottom [expr {min($banks_bottom, double([$box yMin]) / $dbu)}]
    set banks_top [expr {max($banks_top, double([$box yMax]) / $dbu)}]
}
set lower [get_ports {out_data[*] out_valid out_first}]
set upper [get_ports {out_ready out_last}]
for {set i 128} {$i < 256} {incr i} {
    set port [get_ports "out_data\[$i\]"]
    set lower [lsearch -all -inline -not -exact $lower $port]
    lappend upper $port
}
set_io_pin_constraint -pin_names $lower \
    -region right:[expr {double([$core yMin]) / $dbu}]-[expr {$banks_bottom - 1}]
set_io_pin_constraint -pin_names $upper \
    -region right:[expr {$banks_top + 1}]-[expr {double([$core yMax]) / $dbu}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
