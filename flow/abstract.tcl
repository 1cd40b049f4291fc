source flow/open.tcl

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $results/${design}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
