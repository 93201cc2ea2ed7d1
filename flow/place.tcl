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

# Histogram registers in a region beside the mouth of channel 3, where the pins of both its banks leave
set block [ord::get_db_block]
set column_east 0.0
set bank_tops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_east [expr {max($column_east, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
    foreach pattern $histogram_banks {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend bank_tops [ord::dbu_to_microns [$box yMax]]
        }
    }
}
if {[llength $bank_tops] != [llength $histogram_banks]} {
    error "[llength $bank_tops] macros match the histogram banks $histogram_banks"
}
set region_west [expr {$column_east + $histogram_region_gap}]
set region_box [list $region_west [expr {[tcl::mathfunc::min {*}$bank_tops] - $histogram_region_below}] \
    [expr {$region_west + $histogram_region_width}] [tcl::mathfunc::max {*}$bank_tops]]
set region [odb::dbRegion_create $block histogram]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {ord::microns_to_dbu $value}]
set histogram_count 0
foreach inst [$block getInsts] {
    if {[string match $histogram_cells [$inst getName]]} {
        $region addInst $inst
        incr histogram_count
    }
}
if {!$histogram_count} {
    error "no cell matches $histogram_cells"
}
puts "$histogram_count histogram cells in the region [lmap value $region_box {format %.2f $value}]"

# A speed grade may hold the registers of a path across the floorplan in regions along it (PLACE_SETTINGS)
if {[info exists env(PLACE_SETTINGS)]} {
    source $env(PLACE_SETTINGS)
    set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
    foreach {name cells west width below_top height} $place_regions {
        set box [list [expr {$column_east + $west}] [expr {$core_top - $below_top - $height}] \
            [expr {$column_east + $west + $width}] [expr {$core_top - $below_top}]]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $cells [$inst getName]]} {
                $region addInst $inst
                incr count
            }
        }
        if {!$count} {
            error "no cell matches $cells"
        }
        puts "$count cells of $name in the region [lmap value $box {format %.2f $value}]"
    }
}

set routability {}
if {$routability_driven} {
    set routability [list -routability_driven -routability_target_rc_metric $routability_target]
}
global_placement -timing_driven -density $placement_density {*}$routability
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
