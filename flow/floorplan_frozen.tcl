# Floorplan of a later netlist: outline, rows, tracks, pins, SRAM column and keep-outs from the base's DEF

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl

read_verilog $env(NETLIST)
link_design cfr
read_sdc $env(SDC_FUNC)
set_wire_values

# Base floorplan less its standard cells and nets, which belong to the base netlist. The writer puts each
# component on one line; an SRAM written otherwise is missed here and stops the stage below.
set handle [open $env(BASE_FLOORPLAN)]
set base_lines [split [read $handle] \n]
close $handle
set outline {}
set base_macros {}
set section ""
foreach line $base_lines {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) \d+ ;$} $line -> section]} continue
    if {[regexp {^END (COMPONENTS|NETS|SPECIALNETS)$} $line]} {
        if {$section eq "COMPONENTS"} {
            lappend outline "COMPONENTS [dict size $base_macros] ;" {*}[dict values $base_macros] "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq ""} {
        lappend outline $line
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+) } $line -> name master] && $master in $sram_masters} {
        dict set base_macros $name $line
    }
}
if {![dict size $base_macros]} {
    error "$env(BASE_FLOORPLAN) places no SRAM"
}
set outline_def $build_dir/base_outline.def
set handle [open $outline_def w]
puts -nonewline $handle [join $outline \n]
close $handle

read_def -floorplan_initialize $outline_def
set_routing_layers -signal $signal_layer_low-$signal_layer_high

# Every SRAM of the netlist in its base place, fixed, and every port on its base pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $base_macros [$inst getName]]} {
        error "macro [$inst getName] has no place in the base floorplan"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] is [$inst getPlacementStatus] after the base floorplan, not FIRM"
    }
    dict unset base_macros [$inst getName]
}
if {[dict size $base_macros]} {
    error "macros of the base floorplan missing in the netlist: [dict keys $base_macros]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$bterm getName] has no pin in the base floorplan"
    }
}
puts "frozen floorplan: [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages,\
    [llength [$block getBTerms]] pins from $env(BASE_FLOORPLAN)"

save_stage floorplan
