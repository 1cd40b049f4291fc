source /opt/signoff/sdc.tcl

# LOADS
# Each output sees about 20 um of wire and one buffer input.
set_load 4 [all_outputs]

# CORE CLOCK
set core [at_mean_arrival clk]

# Ingress, west edge
set ingress_inputs [get_ports {in_valid in_data[*]}]
set ingress_outputs [get_ports in_ready]
set_input_delay {*}$core -max $ingress_delay $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $ingress_delay $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Drain, east edge
set drain_inputs [get_ports out_ready]
set drain_outputs [get_ports {out_valid out_data[*] out_first out_last}]
set_input_delay {*}$core -max $drain_delay $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max $drain_delay $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Scan chains, south edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $test_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $test_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# AXI CLOCK
set axi [at_mean_arrival axi_clk]

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
    s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
    s_axi_rready
}]
set_input_delay {*}$axi -max $axi_delay $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid s_axi_bresp[*]
    s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]
}]
set_output_delay {*}$axi -max $axi_delay $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# rst_n and axi_rst_n are asserted asynchronously and released through their own synchronizers.
# The release is an ordinary clocked path from each synchronizer's second stage. The assertion
# reaches every synchronous reset through the synchronizers' clear pins, and each reset is held
# for at least eight core cycles, so that path is bounded to four core periods. Hold is left to
# the synchronizers.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay [expr {4 * $clk_period}] -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The synchronizers' outputs also gate the ready and valid ports straight away. A bound to an
# output counts that port's output delay too, so each is raised by it to leave one core period
# inside.
set_max_delay [expr {$clk_period + $ingress_delay}] -ignore_clock_latency -from $reset_ports -to $ingress_outputs
set_max_delay [expr {$clk_period + $drain_delay}] -ignore_clock_latency -from $reset_ports -to $drain_outputs
set_max_delay [expr {$clk_period + $axi_delay}] -ignore_clock_latency -from $reset_ports -to $axi_outputs
