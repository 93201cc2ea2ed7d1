# Corners and modes of the hand-off views, and the kit's views of each corner

source [file join [file dirname [file normalize [info script]]] views.tcl]

set handoff_corners {slow typ fast}
set handoff_modes {func shift}
set mode_names {func functional shift {scan shift}}

# Supply and temperature of each corner's cell library
set corner_conditions {slow {1.08 125} typ {1.20 25} fast {1.32 -40}}

# The sign-off's name of each corner, which its parasitics and timing folders carry
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Test controls as the chip holds them in each mode
set mode_cases {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}

# Timing view of a mode at a corner. The functional views keep their earlier names (cfr_slow.lib).
proc view_name {mode corner} {
    if {$mode ni $::handoff_modes || $corner ni $::handoff_corners} {
        error "no timing view of mode $mode at corner $corner"
    }
    expr {$mode eq "func" ? "cfr_$corner" : "cfr_${mode}_$corner"}
}

set typ_libs [list [kit_view lib sg13g2_stdcell sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach master $sram_masters {
    lappend typ_libs [kit_view lib sg13g2_sram ${master}_typ_1p20V_25C.lib]
}

# Only the named corner's libraries are loaded. With a second corner in the session, every timing view
# would take the slow corner's clock-to-output times.
proc read_corner_views {corner} {
    if {$corner ni $::handoff_corners} {
        error "no corner $corner, only $::handoff_corners"
    }
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
}
