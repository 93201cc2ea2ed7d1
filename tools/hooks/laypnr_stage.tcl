# One stage of the layout flow under laypnr's strict mode (--no-guess), which stops at a name that matches
# nothing or anything dropped or guessed. The stage's run ends on the checks named here; timing is left to
# the stage reports and to sign-off.
set stage $env(FLOW_STAGE)
set stage_checks {
    floorplan {}
    scan_swap {}
    pdn {power_grid}
    place {placement}
    spares {placement}
    reset_tree {placement}
    scan_stitch {placement}
    cts {placement clocked}
    sram_drivers {placement clocked}
    grt {placement}
    route {placement routed}
    eco {placement routed}
    final {placement routed}
    eco_gain {placement routed}
}
# From the clock tree on a stage times two corners, and these checks take the first, the slow one
# (STA-1556). The router names the technology LEF's rules that no step keeps (DRT-9890): preferred
# via enclosures, metal density and current density, which the decks and sign-off's drop figures cover.
check_run -allow {STA-1556 DRT-9890} [dict get $stage_checks $stage]
source [file join flow $stage.tcl]
