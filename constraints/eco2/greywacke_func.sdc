source [file join [file dirname [info script]] .. greywacke_func.sdc]

# SKEW BETWEEN THE CLOCK PINS
# The chip must deliver axi_clk to the engine's pin within 20 ps of clk, early or late, at
# every corner. The paths between the two domains take that skew on top of the grade's
# uncertainty, for setup and hold in both directions, and the paths inside each domain do not.
# An uncertainty between two clocks replaces that of the clock, so the grade's 30 ps and 8 ps
# are written again here.
set pin_skew 20
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {30 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}
