# Parasitics and timing view of the routed block at one corner

source [file join [file dirname [file normalize [info script]]] views.tcl]
set corner $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF_DIR)

set typ_libs [list [kit_view lib sg13g2_stdcell sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach master $sram_masters {
    lappend typ_libs [kit_view lib sg13g2_sram ${master}_typ_1p20V_25C.lib]
}

# Only this corner's libraries are loaded. With a second corner in the session, every view would take the
# slow corner's clock-to-output times.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $env(FLOW_BUILD)/final.odb

# Functional constraints without the input drivers, which the model would otherwise count into every arc
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics with the flow's extraction rules
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
write_spef $handoff_dir/cfr_$corner.spef

write_timing_model -library_name cfr_$corner $handoff_dir/cfr_$corner.lib
