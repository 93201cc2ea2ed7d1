# Input port buffers on busy nets, sized to their loads for power. The repairs leave port buffers alone, so
# each keeps whatever size the port buffering gave it unless this stage picks another. A resized buffer is
# legalized again near its pin and then fixed and kept as before.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/activity.tcl
source $flow_dir/activity.tcl
load_stage gate_buffers
set clock_tree_built 1
read_timing
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

lassign [read_activity $activity_file] found missing
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set scene [sta::find_corner slow]

# Power of a buffer and its loads at the slow corner in uW, setup slack at its output in ns, slowest edge
# at its loads in ns
proc driver_figures {inst} {
    set output [[$inst findITerm X] getNet]
    set insts [list $inst]
    set slew 0.0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend insts [$iterm getInst]
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    set power 0.0
    foreach member [lsort -unique $insts] {
        set power [expr {$power + [lindex [sta::instance_power [sta::db_to_sta_inst $member] $::scene] 3]}]
    }
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm X]] slack_max]
    return [list [expr {$power * 1e6}] $slack $slew]
}

estimate_parasitics -placement
set summary [timing_summary]
set lines {}
set changed 0
set resized {}
set buffers 0
set saved 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set before [$inst getMaster]
        if {![string match sg13g2_buf_* [$before getName]]} continue
        set toggles [net_toggles [[$inst findITerm X] getNet]]
        if {$toggles < $port_driver_toggles} continue
        incr buffers

        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        lassign [driver_figures $inst] power_before slack_before slew_before
        set floor [expr {min($port_driver_setup_margin, $slack_before)}]
        set best $before
        set best_power $power_before
        foreach name $port_driver_masters {
            set master [$db findMaster $name]
            if {$master eq $before} continue
            $inst swapMaster $master
            lassign [driver_figures $inst] power slack slew
            if {$slack >= $floor && $slew <= $port_driver_slew_limit && $power < $best_power} {
                set best $master
                set best_power $power
            }
        }
        $inst swapMaster $best
        $inst setDoNotTouch $kept
        if {$best ne $before} {
            lappend resized $inst
            incr changed
            set saved [expr {$saved + $power_before - $best_power}]
        }
        lappend lines [format "  %-18s %-14s %.2f toggles a cycle  %-12s -> %-12s %6.2f -> %6.2f uW" [$bterm getName] \
            [$inst getName] $toggles [$before getName] [$best getName] $power_before $best_power]
    }
}
set fixed {}
foreach inst $resized {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend fixed $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
set handle [open $report_dir/port_drivers.rpt w]
puts $handle "activity: $found pins and ports annotated, $missing listed pins missing"
puts $handle [format "%d input port buffers on nets of %.2f toggles a cycle and more, %d of them resized, %.1f uW less at the slow corner" \
    $buffers $port_driver_toggles $changed $saved]
puts $handle [join $lines \n]
puts $handle "\nbefore\n$summary\nafter\n[timing_summary]"
close $handle

save_stage port_drivers
