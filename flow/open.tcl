source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set results $::env(RESULTS)
file mkdir $results
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }

foreach lib [kit_liberty $corner $layout_vts] { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_liberty $regfile_lib

set_dont_use $dont_use_cells

# The layout tool's own settings, if tools.mk names a file of them.
proc layout_tool_settings {} {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} { source $::env(LAYOUT_TOOL_SETTINGS) }

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
