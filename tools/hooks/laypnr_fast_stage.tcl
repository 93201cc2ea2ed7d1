# Shared layout stages of release 3.0, as laypnr_stage.tcl runs them, with repairs and timing-driven placement
# that give the slack beyond their aims back as area and power. The 150 MHz speed grade fills the core up to
# its utilization cap, and the setting, stored in the design, also reaches the stages of the other hook.
proc spend_slack {args} {
    set_opt_config -spend_slack 1
    trace remove execution read_db leave spend_slack
}
trace add execution read_db leave spend_slack
source tools/hooks/laypnr_stage.tcl
