# Release 1.2: the gain fix in the metal layers of release 1.1. Spare gates near the loop's registers take the
# patch's functions, the moved pins join their new nets, and only the nets whose pins changed are routed
# again. No cell is added, removed, moved or resized, and the fill stays as it is.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/eco_gain.tcl
read_db $env(RELEASE_DB)
set clock_tree_built 1
read_timing
source $env(ECO_PATCH)
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Masters and places of the release, held against the result at the end
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Spare gates with no load on their output, by master
set free {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $master $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each gate goes to the free spare of its kind nearest the middle of the cells that drive its inputs and of
# the pins that its output takes over, gates of the patch counting at the spare they were given
set taken {}
set moves_by_net {}
foreach move $eco_gain_moves {
    lassign $move inst_name pin net_name
    dict lappend moves_by_net $net_name [$block findInst $inst_name]
}
foreach gate $eco_gain_gates {
    lassign $gate name kind inputs
    set master [dict get $spare_masters $kind]
    set points {}
    foreach net_name $inputs {
        if {[dict exists $taken $net_name]} {
            lappend points [centre [dict get $taken $net_name]]
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: no net $net_name for $name"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [centre [$iterm getInst]]
            }
        }
    }
    if {[dict exists $moves_by_net $name]} {
        foreach inst [dict get $moves_by_net $name] {
            lappend points [centre $inst]
        }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    set best NULL
    set best_distance 0
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $master for $name"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set taken $name $best
}

# Wiring: each spare's inputs leave their tie nets for the patch's nets, its output drives a new net, and
# the moved pins join the nets that the patch names
global_route -start_incremental
set touched {}
foreach gate $eco_gain_gates {
    lassign $gate name kind inputs
    set inst [dict get $taken $name]
    $inst setDoNotTouch 0
    foreach pin [dict get $spare_inputs $kind] net_name $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
            dict set touched [$tie getName] 1
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm connect $net
        dict set touched $net_name 1
    }
    set output [$block findNet $name]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block $name]
    }
    [$inst findITerm [dict get $spare_outputs $kind]] connect $output
    dict set touched $name 1
    $inst setDoNotTouch 1
}
foreach move $eco_gain_moves {
    lassign $move inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    dict set touched $net_name 1
}

# Ties left without a load keep their cells; their nets then have no wires
dict for {net_name flag} $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set congestion_report $report_dir/eco_gain_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Overflow that the incremental route left, from its report, which it writes only where gcells overflow
set overflow_tracks 0
set overflow_gcells 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
        incr overflow_tracks $tracks
        incr overflow_gcells
    }
    close $handle
    if {!$overflow_gcells} {
        error "$congestion_report lists no congested gcell"
    }
}
set_routing_layers -signal $signal_layer_low-$signal_layer_high
detailed_route -output_drc $report_dir/eco_gain_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high
check_antennas -report_file $report_dir/eco_gain_antennas.rpt

# Base layers as released: every instance with its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name] || [dict get $places $name] ne $now} {
        puts "eco: [$inst getName] differs from the release"
        incr changed
    }
}
if {$changed || [dict size $places] != [llength [$block getInsts]]} {
    error "eco: $changed instances changed, [llength [$block getInsts]] now against [dict size $places]"
}

save_stage final
write_verilog $build_dir/final.v
file copy -force [file join [file dirname $env(RELEASE_DB)] final_views.txt] $build_dir/final_views.txt

# Spares taken, nets routed again, then timing on extracted wires with the worst paths through the patch
set handle [open $report_dir/eco_gain.rpt w]
puts $handle "# Spares taken by the patch: gate, spare, master, place (um)"
foreach gate $eco_gain_gates {
    set name [lindex $gate 0]
    set inst [dict get $taken $name]
    lassign [$inst getLocation] x y
    puts $handle [format "%-26s %-20s %-16s %8.2f %8.2f" $name [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $handle "# Global route: overflow $overflow_tracks tracks over the adjusted capacity in $overflow_gcells congested gcells"
puts $handle "# Nets routed again: [dict size $touched]"
foreach net_name [lsort [dict keys $touched]] {
    puts $handle "net $net_name"
}
close $handle

extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
set handle [open $report_dir/final_summary.rpt w]
puts $handle "cells [count_cells]"
puts $handle [clock_summary [clock_arrivals [sram_clock_pins]]]
puts $handle [timing_summary]
close $handle
report_checks -path_delay max -through [get_nets [lmap gate $eco_gain_gates {lindex $gate 0}]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 > $report_dir/eco_gain_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets [lmap gate $eco_gain_gates {lindex $gate 0}]] \
    -group_path_count 5 -digits 3 > $report_dir/eco_gain_hold.rpt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
