# Final database, DEF and netlist of the routed design, then timing on extracted wires at both corners

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/route.tcl
load_stage eco
set clock_tree_built 1
read_timing
set report_dir $build_dir/reports
file mkdir $report_dir

# Saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Views that the stream takes: technology first, then the cells' LEFs, their layouts and the layer map
set handle [open $build_dir/final_views.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $handle "lef [file normalize $lef]"
}
foreach gds $cell_gds {
    puts $handle "gds [file normalize $gds]"
}
puts $handle "map [file normalize $layer_map]"
close $handle

# Timing on the extracted wires
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing
set handle [open $report_dir/final_summary.rpt w]
puts $handle "cells [count_cells]"
puts $handle [clock_summary [clock_arrivals [sram_clock_pins]]]
puts $handle [timing_summary]
close $handle
report_clock_latency -corner slow -digits 3 > $report_dir/final_latency.rpt
report_clock_latency -corner fast -digits 3 >> $report_dir/final_latency.rpt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/final_setup.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3 \
    >> $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    > $report_dir/final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count $report_path_count -sort_by_slack -format end -digits 3 \
    >> $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_design_area >> $report_dir/final_summary.rpt
