# In shift the tester drives clk and axi_clk from one source, so the pins take no skew budget.
source [file join [file dirname [info script]] .. greywacke_shift.sdc]
