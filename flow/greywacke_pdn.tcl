add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the cells of the bands and channels. M7 straps bridge
# down to the partitions' M6 pins, and M8 and M9 carry the mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7} {
    lassign [set strap_[string tolower $layer]] width spacing pitch
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
}

# BUMP MESH
# The rails alternate every half pitch on M8 and M9, each strap placed by its die coordinate
# so that one of its own rail runs through the middle of every bump.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $bump_mesh width pitch
foreach {layer first phase} $bump_mesh_phases {
    set origin [expr {double($layer eq "M8" ? [$core yMin] : [$core xMin]) / $dbu}]
    set offset [expr {fmod($phase - $origin + $pitch, $pitch)}]
    if {$offset < $width} { set offset [expr {$offset + $pitch}] }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
        -offset $offset -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's vias between M6 and M7 stand too close for the spacing rule of V6, and its M8
# to M9 arrays break the wire checks, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# The top's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -macro -cells deposit -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# GHOST BANK GRID
define_pdn_grid -name banks -macro -cells $regfile_master -voltage_domains CORE \
    -halo [list {*}$bank_halo {*}$bank_halo]
lassign $macro_strap_m5 width spacing pitch
add_pdn_stripe -grid banks -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
