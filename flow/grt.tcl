# Global route of the design with its clock trees, antenna repair and timing on the global routes

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
load_stage cts
set clock_tree_built 1
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layer_low-$signal_layer_high
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Slew, load and hold on the global routes, with margins for the extracted wires, and the touched nets
# routed again. Sign-off's extraction put an SRAM address pin over its slew limit where the estimate
# on the placement had it just under.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# Antenna diodes on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.rpt

# Timing on the global routes
estimate_parasitics -global_routing
set handle [open $report_dir/grt_summary.rpt w]
puts $handle "cells [count_cells]"
puts $handle [timing_summary]
close $handle
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/grt_setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
    >> $report_dir/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/grt_hold.rpt

save_stage grt
