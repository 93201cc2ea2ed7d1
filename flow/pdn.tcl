# Power grid: Metal1 rails, Metal5 across the SRAMs, TopMetal1 over the core

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/pdn.tcl
load_stage scan

# Supply pins of the cells and of the SRAMs, whose array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_cuts

# SRAM grid
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on a supply net, and each net in one piece
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are on no net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
