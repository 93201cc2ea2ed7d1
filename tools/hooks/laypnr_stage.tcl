# One stage of the layout flow under laypnr's strict mode (--no-guess), which stops at a name that matches
# nothing or anything dropped or guessed. The stage's run ends on the checks named here; timing is left to
# the reports until the clock tree is built.
set stage $env(FLOW_STAGE)
set stage_checks {
    floorplan {}
    scan_swap {}
    pdn {power_grid}
    place {placement}
    grt {placement}
}
check_run {*}[dict get $stage_checks $stage]
source [file join flow $stage.tcl]
