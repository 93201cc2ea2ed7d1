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
# technology LEF's rules that no step keeps (DRT-9890).
check_run -allow {STA-1556 DRT-9890} [dict get $stage_checks $stage]

# The shared clock tree stage builds release 2.0's register trees from the cells that its settings name, and
# leaves the SRAM branch, built after them, to the tree builder. set_cts_config checks the names against the
# libraries, which the stage reads first, so the list is given as the stage first calls the tree builder and
# taken back when that call returns.
proc tree_cells_on {args} {
    source flow/settings/clock_gates.tcl
    set_cts_config -buf_list $clock_tree_cells -root_buf $clock_root_cell
}
proc tree_cells_off {args} {
    set_cts_config -buf_list {} -root_buf {}
    trace remove execution clock_tree_synthesis enter tree_cells_on
    trace remove execution clock_tree_synthesis leave tree_cells_off
}
if {$stage eq "cts"} {
    trace add execution clock_tree_synthesis enter tree_cells_on
    trace add execution clock_tree_synthesis leave tree_cells_off
}
source [file join flow $stage.tcl]
