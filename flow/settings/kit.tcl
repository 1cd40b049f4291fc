# ASAP7 KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set kit_build [expr {[info exists ::env(KIT_BUILD)] ? $::env(KIT_BUILD) : "build/kit"}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# CELL VIEWS
# LVT is the main library, so it comes first and sets the units, and SLVT is allowed on
# late paths. RVT is not read up to placement: with it the timing-driven placer moved half
# of the cells to RVT, and leakage recovery belongs after the clock tree.
set synthesis_vts {L SL}
set layout_vts {L SL}
set cell_lefs [lmap vt {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

proc kit_liberty {corner vts} {
    global platform_dir
    set names {L LVT SL SLVT R RVT}
    set files {}
    foreach vt $vts {
        set tag [dict get $names $vt]
        foreach group {SIMPLE AO OA} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}

# REGISTER FILE MACRO
# The macro's Liberty is in ns and pF, so it is always read after the cells.
set regfile_master fakeregfile_128x64
set regfile_lef $platform_dir/lef/fakeregfile_128x64.lef
set regfile_lib $kit_build/fakeregfile_128x64.lib

# CELLS KEPT OUT
# Weak drives crowd the pins, DFFHQx4, the falling-edge flops and the latches have no scan
# twin, and scan flops come in by the swap after the floorplan. DFFASRHQNx1 stays for the
# reset synchronizers, which assert asynchronously and are not scanned.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DHL* DLL* ICG*
}

set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
