# Power recovery of release 2.0 after the ECO: cells on paths with slack to spare at the slow corner are made
# smaller down to the setup margin, hold is held at both corners, and the nets of every changed cell are
# routed again

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/activity.tcl
source $flow_dir/settings/power_recovery.tcl
# A speed grade states its own margin in a settings file of its own
if {[info exists env(RECOVERY_SETTINGS)]} {
    source $env(RECOVERY_SETTINGS)
}
source $flow_dir/activity.tcl
load_stage plain/eco
set clock_tree_built 1
read_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The recovery prices power by the workload's activity
lassign [read_activity $activity_file] found missing

proc extract {} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
}

proc slow_power {} {
    set file [file join $::report_dir power_recovery_power.rpt]
    report_power -corner slow > $file
    set handle [open $file]
    set total ""
    foreach line [split [read $handle] \n] {
        regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total
    }
    close $handle
    file delete $file
    if {$total eq ""} {
        error "report_power gave no total"
    }
    return [format "%.3f mW (internal %.3f, switching %.3f, leakage %.4f)" [expr {$total * 1e3}] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}

proc setup_slack {corner} {
    expr {[sta::worst_slack_scene [sta::find_corner $corner] max] * 1e9}
}

proc hold_slack {corner} {
    expr {[sta::worst_slack_scene [sta::find_corner $corner] min] * 1e9}
}

extract
set summary [open $report_dir/power_recovery.rpt w]
puts $summary "activity: $found pins and ports annotated, $missing listed pins missing"
puts $summary "before: cells [count_cells], power at the slow corner [slow_power]\n[timing_summary]"
set setup_before [setup_slack slow]

# One round of edits on the routed database: the places and masters before it, the edits, legal places, and
# the wires of every net on a new, resized or moved cell routed again. Returns the cells resized and the nets
# routed again.
proc edit_round {edits} {
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    uplevel #0 $edits
    detailed_placement

    set touched {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] master x y
            if {$master eq [$inst getMaster] && [list $x $y] eq [$inst getLocation]} continue
            if {$master ne [$inst getMaster]} { incr resized }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/power_recovery_drc.rpt -droute_end_iter $::route_iterations \
        -droute_time_limit $::route_time_limit -bottom_routing_layer $::signal_layer_low -top_routing_layer $::signal_layer_high
    extract
    return [list $resized [dict size $touched]]
}

# Smaller cells can only lengthen paths, yet a changed load can quicken another, so hold is mended where it misses
proc mend_hold {} {
    foreach corner $::corners {
        if {[hold_slack $corner] < $::eco_hold_margin} {
            repair_timing -hold -hold_margin $::eco_hold_margin
            return
        }
    }
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return $area
}

# The recovery is taken back as a whole where the worst slack ends under its aim, so one that changes nothing
# is tried again with a higher aim. Returns the aim that was kept.
proc recover {} {
    set aim $::recovery_setup_margin
    for {set attempt 1} {$attempt <= $::recovery_attempts} {incr attempt} {
        set before [cell_area]
        repair_timing -recover_power $::recovery_paths -setup_margin $aim
        if {[cell_area] != $before} { return $aim }
        set aim [expr {$aim + $::recovery_aim_step}]
    }
    return none
}

remove_fillers
set kept_aim none
lassign [edit_round {
    set kept_aim [recover]
    mend_hold
}] resized rerouted
puts $summary "recovery with a setup aim of $kept_aim ns: $resized cells resized, $rerouted nets routed again"

# The routed wires can take a little of the margin back, which a setup repair returns
set setup_floor [expr {min($recovery_setup_margin, $setup_before)}]
for {set round 1} {$round <= $recovery_mend_rounds && [setup_slack slow] < $setup_floor} {incr round} {
    puts $summary [format "setup slack %.3f ns on the routed wires, mended in round %d" [setup_slack slow] $round]
    lassign [edit_round {
        repair_timing -setup -setup_margin $setup_floor
        mend_hold
    }] resized rerouted
    puts $summary "  $resized cells resized, $rerouted nets routed again"
}
filler_placement $filler_cells
global_connect
check_antennas -report_file $report_dir/power_recovery_antennas.rpt

extract
puts $summary "after: cells [count_cells], power at the slow corner [slow_power]\n[timing_summary]"
close $summary

# The margin holds unless the ECO left less
set setup_after [setup_slack slow]
if {$setup_after < $setup_floor - $recovery_setup_tolerance} {
    error [format "setup slack at the slow corner fell to %.3f ns, under the margin of %.3f ns" $setup_after $recovery_setup_margin]
}
foreach corner $corners {
    if {[hold_slack $corner] < 0} {
        error [format "hold misses at the %s corner by %.3f ns after the recovery" $corner [expr {-[hold_slack $corner]}]]
    }
}

save_stage eco
