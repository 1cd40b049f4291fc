set constraint_dir [file dirname [info script]]

# CLOCK
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]

# TEST CONTROLS
# The tester holds scan_en and test_mode high for the whole shift, so the flip-flops take
# their scan inputs and the clock gates stay open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraint_dir grade.sdc]
source [file join $constraint_dir drivers.sdc]
source [file join $constraint_dir deposit_ports.sdc]
