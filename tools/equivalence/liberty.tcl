source flow/settings/kit.tcl
puts [join [lmap lib [concat [kit_liberty SS $synthesis_vts] [list $regfile_lib]] { file normalize $lib }]]
