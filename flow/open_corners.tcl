source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set results $::env(RESULTS)
file mkdir $results
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $regfile_lef
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }

# A hardened block's view of each corner sits beside its slow one.
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set view _[string tolower $corner].lib
    foreach lib [kit_liberty $corner $layout_vts] { read_liberty -corner $corner $lib }
    foreach lib $::env(BLOCK_LIBS) { read_liberty -corner $corner [string map [list _ss.lib $view] $lib] }
    read_liberty -corner $corner $regfile_lib
}

set_dont_use $dont_use_cells

# The layout tool's own settings, if tools.mk names a file of them.
proc layout_tool_settings {} {}
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} { source $::env(LAYOUT_TOOL_SETTINGS) }

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}
