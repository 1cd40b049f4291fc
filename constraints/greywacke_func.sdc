set constraint_dir [file dirname [info script]]

# CLOCKS
set clk_period 952
create_clock -name clk -period $clk_period [get_ports clk]

# The chip's clock generator divides clk by two and drives axi_clk, which rises with every other
# rising edge of clk. Declaring it from clk times the two domains together.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# TEST CONTROLS
# The chip holds scan_en and test_mode low in functional operation, so the scan muxes take
# functional data, the clock gates follow their enables and the reset synchronizers are in use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraint_dir grade.sdc]
source [file join $constraint_dir drivers.sdc]

# PORT BUDGETS
set ingress_delay 620
set drain_delay 430
set axi_delay [expr {0.5 * 2 * $clk_period}]     ;# half of axi_clk's period
set test_delay [expr {0.5 * $clk_period}]
source [file join $constraint_dir greywacke_ports.sdc]
