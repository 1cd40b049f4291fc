set design $::env(DESIGN)
set results $::env(RESULTS)
file mkdir $results

source flow/settings/kit.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. A hardened block's view stands in for its RTL. The macro's view comes
# last because its time unit differs from the cells'.
foreach lib [kit_liberty SS $synthesis_vts] { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_liberty $regfile_lib
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Every register of the RTL stays, with its own polarity, so that the equivalence check
# and sign-off's RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $design -unit_per_file {*}$::env(RTL_FILES)
link_design

# Always-enabled gates are removed unless they are held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

synthesize -stages $results/stages

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/synth.v
