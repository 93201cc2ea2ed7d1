# ECO on the routed database: timing on extracted wires at both corners, and a repair of whatever misses
# with an incremental route of the nets it touched. A database with nothing to mend is saved unchanged.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/eco.tcl
load_stage routed
set clock_tree_built 1
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir
if {[info exists env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $env(ECO_HOLD_MARGIN)
}

# Misses on the extracted wires
proc eco_misses {} {
    set misses {}
    foreach corner $::corners {
        set scene [sta::find_corner $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        if {$setup < $::eco_setup_margin} { lappend misses "$corner setup [format %.3f $setup]" }
        if {$hold < $::eco_hold_margin} { lappend misses "$corner hold [format %.3f $hold]" }
    }
    set slew [sta::max_slew_violation_count]
    set capacitance [llength [capacitance_violators]]
    if {$slew} { lappend misses "$slew slew" }
    if {$capacitance} { lappend misses "$capacitance capacitance" }
    return $misses
}

# Pins over their load limit, less the 1P SRAM's outputs, whose Liberty limit of 6.4e-14 in a library of
# picofarads reads as nothing. The 2P SRAM's outputs count, with their own limit.
proc capacitance_violators {} {
    set file [file join $::report_dir eco_capacitance.rpt]
    report_check_types -max_capacitance -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {![string match {*VIOLATED*} $line]} continue
        set pin [lindex [regexp -inline {\S+} $line] 0]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL" && [string match RM_IHPSG13_1P* [[$inst getMaster] getName]]} continue
        lappend pins $pin
    }
    close $handle
    return $pins
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
}

# 2P SRAM outputs under their margin
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P*" *] -filter "direction == output"]
set_max_capacitance $eco_sram_output_capacitance $sram_outputs

set block [ord::get_db_block]
extract
set before [eco_misses]
set summary [open $report_dir/eco_summary.rpt w]
puts $summary "before: [timing_summary]"
if {![llength $before]} {
    puts $summary "nothing to mend, the routed database is saved unchanged"
    close $summary
    save_stage eco
    return
}
puts $summary "misses: [join $before {, }]"

# Places of the cells before the repair
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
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
puts $summary "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high
filler_placement $filler_cells
global_connect
check_antennas -report_file $report_dir/eco_antennas.rpt

extract
set after [eco_misses]
puts $summary "after: [timing_summary]"
puts $summary "misses left: [expr {[llength $after] ? [join $after {, }] : {none}}]"
close $summary
save_stage eco
