# Views of the kit: the flow platform's copy where it has one, as sign-off reads them, else the kit's own

set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc kit_view {kind library file} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$file
    if {[file exists $platform]} { return $platform }
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$kind/$file
}

set tech_lef [kit_view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lefs [list [kit_view lef sg13g2_stdcell sg13g2_stdcell.lef]]
set slow_libs [list [kit_view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]]
set fast_libs [list [kit_view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib]]
set cell_gds [list [kit_view gds sg13g2_stdcell sg13g2_stdcell.gds]]
foreach master $sram_masters {
    lappend cell_lefs [kit_view lef sg13g2_sram $master.lef]
    lappend slow_libs [kit_view lib sg13g2_sram ${master}_slow_1p08V_125C.lib]
    lappend fast_libs [kit_view lib sg13g2_sram ${master}_fast_1p32V_m55C.lib]
    lappend cell_gds [kit_view gds sg13g2_sram $master.gds]
}

# Layer map of the stream
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
