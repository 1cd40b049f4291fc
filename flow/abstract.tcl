source flow/open.tcl

read_db $::env(DATABASE)

# A routed database carries its clock tree, so its views take the propagated clock and
# extracted wires. A placed one is timed on an ideal clock and estimated wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

if {$routed} {
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
