# Net weights of release 2.0 on the frozen floorplan: busy nets weigh more in global placement, which keeps
# them short. The weights stay in the database for the placement stage.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/activity.tcl
source $flow_dir/activity.tcl
load_stage plain/floorplan
read_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

lassign [read_activity $activity_file] found missing
puts "activity: $found pins and ports annotated, $missing listed pins not in the netlist"

# Clock nets are left to the tree builder
proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Weights go in once every net is read: each change of the database has the timer propagate the activities
# anew, which took 60 ms a net
set weighted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [clock_net $net]} continue
    set toggles [net_toggles $net]
    if {$toggles < $weight_floor} continue
    lappend weighted $net [expr {1 + round($weight_gain * $toggles)}]
}
set weights {}
foreach {net weight} $weighted {
    $net setWeight $weight
    dict incr weights $weight
}

set handle [open $report_dir/net_weights.rpt w]
puts $handle "activity of $activity_file: $found pins and ports annotated, $missing listed pins missing"
puts $handle "nets of $weight_floor toggles a cycle and more, weighted 1 + $weight_gain x toggles:"
foreach weight [lsort -integer [dict keys $weights]] {
    puts $handle [format "  weight %d: %6d nets" $weight [dict get $weights $weight]]
}
close $handle

save_stage floorplan
