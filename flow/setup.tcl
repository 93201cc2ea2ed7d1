# Libraries, technology and the stage database procedures shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $env(FLOW_BUILD)
source $flow_dir/views.tcl

# Technology, cells and SRAMs
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Slow corner, which the layout is built for
foreach lib $slow_libs {
    read_liberty $lib
}

# Layer and via values of the kit's flow platform, for the wire estimates
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
}

# Timing at the slow corner with the functional constraints
proc read_timing {} {
    read_sdc $::env(SDC_FUNC)
    set_wire_values
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
