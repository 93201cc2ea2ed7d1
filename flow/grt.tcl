# Global route with the congestion report

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
load_stage placed
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layer_low-$signal_layer_high
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_wns -digits 3 > $report_dir/grt_summary.rpt
report_tns -digits 3 >> $report_dir/grt_summary.rpt

save_stage grt
