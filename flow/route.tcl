# Detailed route: filler cells, then signals on their global routes, with the router's antenna cure

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl
load_stage grt
set clock_tree_built 1
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

# Filler cells go in before detailed routing, so that the router sees them. No decap cells: they
# break the kit's rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

set_routing_layers -signal $signal_layer_low-$signal_layer_high
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high

check_antennas -report_file $report_dir/route_antennas.rpt

save_stage routed
