set constraint_dir [file dirname [info script]]

# CLOCK
set clk_period 952
create_clock -name clk -period $clk_period [get_ports clk]

# TEST CONTROLS
# The chip holds scan_en and test_mode low in functional operation, so the scan muxes take
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraint_dir grade.sdc]

# The inputs keep no driving cell here, because a timing model would count its delay into
# every arc and hide that much hold at the top.
source [file join $constraint_dir deposit_ports.sdc]
