# Global route of the design with its clock trees, antenna repair and timing on the global routes

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl

# The final revision routes the database whose SRAM input drivers were sized
if {[info exists env(GRT_START)]} {
    load_stage $env(GRT_START)
} else {
    load_stage cts
}
set clock_tree_built 1
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layer_low-$signal_layer_high
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only where edges are over capacity, so an old one goes first
set congestion_report $report_dir/grt_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# Slew, load and hold on the global routes, with margins for the extracted wires, and the touched nets
# routed again. Sign-off's extraction put an SRAM address pin over its slew limit where the estimate
# on the placement had it just under.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin

# An SRAM input that the repair leaves above its aim gets a buffer beside the pin, beyond the halo. The
# repair cannot mend a slow edge that comes from a long wire ahead of the last gate, since the standard
# cells' own limit of 2.5 ns allows that wire.
set sram_slew_aim [expr {$sram_input_slew_limit * (1.0 - $repair_slew_margin / 100.0)}]
set slow_sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $sram_slew_aim} {
            lappend slow_sram_pins [list $inst $iterm $pin]
        }
    }
}
foreach slow $slow_sram_pins {
    lassign $slow inst iterm pin
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {2 * $pin_y > [$box yMin] + [$box yMax]} {
        set buffer_y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 2.0}]
    } else {
        set buffer_y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2.0}]
    }
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin -location [list [ord::dbu_to_microns $pin_x] $buffer_y] \
        -buffer_name sram_pin_buffer -net_name sram_pin
}
puts "[llength $slow_sram_pins] SRAM inputs above [format %.3f $sram_slew_aim] ns buffered at their pins"

repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Antenna diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.rpt

# Overflow that the last route left, from its report
set overflow_tracks 0
set overflow_gcells 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set congestion [read $handle]
    close $handle
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $congestion] {
        incr overflow_tracks $tracks
        incr overflow_gcells
    }
    if {!$overflow_gcells} {
        error "$congestion_report lists no congested gcell"
    }
}

# Timing on the global routes
estimate_parasitics -global_routing
set handle [open $report_dir/grt_summary.rpt w]
puts $handle "cells [count_cells]"
puts $handle "overflow $overflow_tracks tracks over the adjusted capacity in $overflow_gcells congested gcells"
puts $handle [timing_summary]
close $handle
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/grt_setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
    >> $report_dir/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/grt_hold.rpt

save_stage grt
