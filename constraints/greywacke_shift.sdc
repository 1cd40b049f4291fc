set constraint_dir [file dirname [info script]]

# CLOCKS
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]

# The tester drives axi_clk from the same source as clk and in phase with it.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

# TEST CONTROLS
# The tester holds scan_en and test_mode high for the whole shift, so the flip-flops take their
# scan inputs, the clock gates stay open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraint_dir grade.sdc]
source [file join $constraint_dir drivers.sdc]

# PORT BUDGETS
# No functional transfer takes place during shift, so every port gets half the period.
set ingress_delay [expr {0.5 * $clk_period}]
set drain_delay $ingress_delay
set axi_delay $ingress_delay
set test_delay $ingress_delay
source [file join $constraint_dir greywacke_ports.sdc]
