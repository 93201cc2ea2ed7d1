# Placement: timing-driven global placement, repair of slew, load and fan-out, legal placement, timing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/floorplan.tcl
load_stage pdn
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

# Constraints before any cell moves
check_setup -verbose > $report_dir/check_setup.rpt
if {[file size $report_dir/check_setup.rpt] > 0} {
    error "check_setup finds unconstrained or unclocked points: see $report_dir/check_setup.rpt"
}

set_routing_layers -signal $signal_layer_low-$signal_layer_high
global_placement -timing_driven -density $placement_density {*}[expr {$routability_driven ? {-routability_driven} : {}}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
    >> $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/place_hold.rpt
report_wns -digits 3 > $report_dir/place_summary.rpt
report_tns -digits 3 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt

save_stage placed
write_verilog $build_dir/placed.v
