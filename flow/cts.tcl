# Clock trees for clk and ring_clk, the SRAM clock pins on an early branch, then timing repair at both corners

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/cts.tcl
load_stage stitched
read_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# SRAM clock pins stay off the clock until the register trees stand, so that the tree builder
# balances registers alone
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            $iterm disconnect
            $iterm connect [odb::dbNet_create $block "sram_clock_pin_[llength $sram_clock_pins]"]
            set found 1
        }
    }
    if {!$found} {
        error "SRAM [$inst getName] has no pin on clk"
    }
}

# Register trees
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew

# SRAM branch: a buffer at the clock port, ahead of the register trees' root, with its own tree
foreach name $sram_clock_pins {
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set spare [$iterm getNet]
    $iterm disconnect
    odb::dbNet_destroy $spare
    $iterm connect $clock_net
}
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set sram_root [insert_buffer -buffer_cell $sram_root_buffer -load_pins [get_pins $sram_clock_pins] \
    -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] - 20.0}]] \
    -buffer_name sram_clock_root -net_name sram_clock]
set sram_net [[[$block findInst [get_full_name $sram_root]] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$sram_net getName] -sink_clustering_size $clock_fanout
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# A clock root starts later, one buffer at a time ahead of its loads at the port, until a figure of
# the arrivals reaches its aim; returns the number of buffers. The first buffer goes in even where the aim
# is met without it, because the tree builder places its root where its sinks pull it, and the port's load
# has to sit at the pin.
proc delay_clock_root {port avoid figure aim limit} {
    set block [ord::get_db_block]
    set root_pins {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getName] ni $avoid} {
            lappend root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
    set location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] - 20.0}]]
    set count 0
    while {($count == 0 || [$figure] < $aim) && $count < $limit} {
        set delay [insert_buffer -buffer_cell $::root_delay_buffer -load_pins [get_pins $root_pins] \
            -location $location -buffer_name ${port}_root_delay -net_name ${port}_root_delay]
        set root_pins [list [get_full_name $delay]/A]
        incr count
        detailed_placement
        estimate_parasitics -placement
    }
    if {[$figure] < $aim} {
        error [format "%s: %.3f ns after %d root delays, %.3f ns wanted" $port [$figure] $count $aim]
    }
    return $count
}

proc clock_mean {name} {
    lindex [dict get [clock_arrivals $::sram_clock_pins] $name] 1
}

# The register trees of clk wait until the SRAM branch leads their mean by about the planned time at
# the slow corner
proc sram_lead {} {
    expr {[clock_mean clk] - [clock_mean sram]}
}
set clk_delays [delay_clock_root clk [list [get_full_name $sram_root]] sram_lead \
    [expr {$sram_lead - $sram_lead_tolerance}] $root_delay_limit]

# The ring_clk tree waits for the clk registers' mean. In scan shift both clocks come from the tester
# on one edge, and the bridge's paths from ring_clk into clk then need the two trees alike for hold.
proc ring_balance {} {
    expr {[clock_mean ring_clk] - [clock_mean clk]}
}
set ring_delays [delay_clock_root ring_clk {} ring_balance [expr {-$ring_balance_tolerance}] $root_delay_limit]

# Tree and timing before repair
set summary $report_dir/cts_summary.rpt
set handle [open $summary w]
puts $handle "cells after the tree [count_cells], with $clk_delays delay buffers at the root of clk and $ring_delays at that of ring_clk"
puts $handle [clock_summary [clock_arrivals $sram_clock_pins]]
puts $handle [timing_summary]
close $handle

# Repair: setup, then hold with margin at both corners
repair_design
repair_timing -setup
set before_hold [count_cells]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[count_cells] - $before_hold}]
detailed_placement
check_placement -verbose

# Timing after repair
estimate_parasitics -placement
set handle [open $summary a]
puts $handle "cells after repair [count_cells], of which hold repair added $hold_cells"
puts $handle [clock_summary [clock_arrivals $sram_clock_pins]]
puts $handle [timing_summary]
close $handle
report_clock_latency -corner slow -digits 3 > $report_dir/cts_latency.rpt
report_clock_latency -corner fast -digits 3 >> $report_dir/cts_latency.rpt
report_clock_skew -digits 3 >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/cts_setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
    >> $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/cts_hold.rpt
report_checks -path_delay min -corner slow -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    >> $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt

save_stage cts
