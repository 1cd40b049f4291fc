# The top's routed netlist with each partition's routed netlist and parasitics, under one
# mode's SDC at one corner. Sourced by flow/flat_timing.tcl and flow/axi_timing.tcl.
source flow/settings/kit.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lib [kit_liberty $corner $layout_vts] { read_liberty $lib }
read_liberty $regfile_lib

# NETLISTS
# The partition's routed netlist takes the place of its timing view, so every partition
# register is timed with the top's clock tree and its own.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier greywacke

# PARASITICS
read_spef $::env(TOP_SPEF)
set instances [lsort [lmap cell [get_cells * -filter "is_hierarchical == 1"] { get_full_name $cell }]]
if {![llength $instances]} { error "flat timing: no partition instance in the top" }
foreach inst $instances {
    read_spef -path $inst $::env(BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

