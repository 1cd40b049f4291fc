source /opt/signoff/sdc.tcl

# PARTITION PORTS
# Each port has a register behind it on both sides of the boundary. The partition keeps 40% of
# the period on its own side, so both delays are 60%, and the top's wire between two pins has
# the remaining 20%.
set port_delay [expr {0.6 * $clk_period}]

set inputs [get_ports {
    rst_n
    particle_valid particle_data[*]
    drain_in_valid drain_in_data[*] drain_in_last
    drain_out_ready
    scan_in[*]
}]

set outputs [get_ports {
    particle_ready
    drain_in_ready
    drain_out_valid drain_out_data[*] drain_out_last
    scan_out[*]
}]

# Each output sees about 20 um of the top's wire and one buffer input.
set_load 4 $outputs

set core [at_mean_arrival clk]
set_input_delay {*}$core -max $port_delay $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $port_delay $outputs
set_output_delay {*}$core -min 0 $outputs
