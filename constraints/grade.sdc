# LONG-LIFE GRADE

# Derates on cells and nets, data and clock paths alike
set_timing_derate -late 1.113 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# The register file has only a typical view, so its derate also carries 10% for the missing
# slow and fast views.
set_timing_derate -late 1.224 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.855 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Transition and fanout
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]
set_max_fanout 24 [current_design]
