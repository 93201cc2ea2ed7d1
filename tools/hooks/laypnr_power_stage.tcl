# Release 2.0's own layout stages under laypnr's strict mode, with the checks that each ends on. They have a
# hook of their own because the earlier revisions' stamps hash laypnr_stage.tcl, which must stay as it is.
set stage $env(FLOW_STAGE)
set stage_checks {
    net_weights {}
    clock_gates {placement}
    port_buffers {placement}
    cts {placement clocked}
    gate_buffers {placement clocked}
    port_drivers {placement clocked}
    power_recovery {placement routed}
}
# As in laypnr_stage.tcl: the checks take the first of two corners (STA-1556), and the router names the
# technology LEF's rules that no step keeps (DRT-9890). The clock tree stage may try its register trees
# again (CTS-0900, below).
check_run -allow {STA-1556 DRT-9890} -handled CTS-0900 [dict get $stage_checks $stage]

# The shared clock tree stage builds release 2.0's register trees from the cells that its settings name, and
# leaves the SRAM branch, built after them, to the tree builder. set_cts_config checks the names against the
# libraries, which the stage reads first, so the list is given as the stage first calls the tree builder and
# taken back when that call returns. Where the tree builder stops short of the root (CTS-0900), which leaves
# the design as it was, the call is made again with the next root cell of the settings.
proc register_trees {args} {
    rename clock_tree_synthesis {}
    rename tree_builder clock_tree_synthesis
    source flow/settings/clock_gates.tcl
    foreach root $clock_root_cells {
        set_cts_config -buf_list $clock_tree_cells -root_buf $root
        set failed [catch {clock_tree_synthesis {*}$args} message options]
        set_cts_config -buf_list {} -root_buf {}
        if {!$failed || ![string match *CTS-0900* $message]} break
        puts "register trees with the root cell $root: $message"
    }
    return -options $options $message
}
if {$stage eq "cts"} {
    rename clock_tree_synthesis tree_builder
    rename register_trees clock_tree_synthesis
}
# Release 3.0's stages give the slack beyond their aims back as area and power, as laypnr_fast_stage.tcl says
proc spend_slack {args} {
    set_opt_config -spend_slack 1
    trace remove execution read_db leave spend_slack
}
if {$env(FLOW_REVISION) eq "final_fast"} {
    trace add execution read_db leave spend_slack
}
source [file join flow $stage.tcl]
