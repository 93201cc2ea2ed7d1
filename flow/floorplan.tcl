# Floorplan: outline, rows, tracks, SRAM column, keep-outs and pins

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/floorplan.tcl

read_verilog $env(NETLIST)
link_design cfr
read_sdc $env(SDC_FUNC)
set_wire_values

# Outline in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_west [expr {ceil($core_margin_west / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$margin_west + floor($core_width / $site_width) * $site_width}]
set core_y1 [expr {$margin_y + floor($core_height / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $margin_west $margin_y $core_x1 $core_y1]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layer_low-$signal_layer_high

# SRAM column, from the south edge up, each macro found by its master and instance name
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set y $core_bottom
set column_right $core_left
set column {}
foreach entry $macro_column {
    lassign $entry pattern master orientation above
    set found {}
    foreach inst [$block getInsts] {
        # the database keeps the escapes of the netlist's names
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern of $master: [llength $found] instances found, one expected"
    }
    set inst [lindex $found 0]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
    set column_right [expr {max($column_right, $core_left + $width)}]
    lappend column [list [$inst getName] [list $core_left $y [expr {$core_left + $width}] [expr {$y + $height}]] $above]

    # the next macro starts on a row boundary
    switch $above {
        channel { set space $channel_width }
        back { set space $column_gap_back_to_back }
        default { set space 0.0 }
    }
    set next [expr {$y + $height + $space - $core_bottom}]
    set y [expr {$core_bottom + ceil($next / $row_height - 1e-6) * $row_height}]
}
if {$y > $core_top} {
    error "the SRAM column reaches [format %.1f $y] um, above the core top at [format %.1f $core_top] um"
}

# Keep-outs: no rows and a hard blockage over each strip and its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach placed $column {
    lassign $placed name box
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - min($macro_halo, $x0 - $core_left)}] [expr {$y0 - min($macro_halo, $y0 - $core_bottom)}] \
        [expr {$x1 + $macro_halo}] [expr {min($y1 + $macro_halo, $core_top)}]] -inst $name
}

# Channels between facing pin edges, from the south edge up
set channels {}
foreach below [lrange $column 0 end-1] above [lrange $column 1 end] {
    if {[lindex $below 2] eq "channel"} {
        lappend channels [list [lindex $below 1 3] [lindex $above 1 1]]
    }
}

# Channels: cells along the pin edges, wires in the middle
foreach channel $channels {
    lassign $channel bottom top
    set middle_bottom [expr {$bottom + $macro_halo + $channel_strip}]
    set middle_top [expr {$top - $macro_halo - $channel_strip}]
    if {$middle_top > $middle_bottom} {
        create_blockage -region [list $core_left $middle_bottom [expr {$column_right + $macro_halo}] $middle_top]
    }
}

# Pins by edge
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {![llength $matched]} { error "no port matches $pattern" }
        foreach port $matched { lappend names [get_full_name $port] }
    }
    return $names
}
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
lassign [lindex $channels 0] channel1_bottom channel1_top
lassign [lindex $channels 1] channel2_bottom channel2_top
set obs_left [expr {$column_right + $macro_halo}]
set obs_right [expr {$obs_left + $obs_pin_span}]
set east_middle [expr {($channel2_bottom + $channel2_top) / 2}]

set_io_pin_constraint -pin_names [ports_matching $pins_west] \
    -region left:[expr {$channel1_bottom + 5}]-[expr {$channel1_top - 5}]
set_io_pin_constraint -pin_names [ports_matching $pins_east] \
    -region right:[expr {$east_middle - $pin_group_span / 2}]-[expr {$east_middle + $pin_group_span / 2}]
set_io_pin_constraint -pin_names [ports_matching $pins_north_obs] -region top:$obs_left-$obs_right
set_io_pin_constraint -pin_names [ports_matching $pins_south_obs] -region bottom:$obs_left-$obs_right
set_io_pin_constraint -pin_names [ports_matching $pins_north_ring] \
    -region top:[expr {$core_left + 100}]-[expr {$column_right - 100}]
set_io_pin_constraint -pin_names [ports_matching $pins_north_core] \
    -region top:[expr {$obs_right + 20}]-[expr {$obs_right + 20 + $pin_group_span}]
set_io_pin_constraint -pin_names [ports_matching $pins_south_test] \
    -region bottom:[expr {$obs_right + 20}]-[expr {$obs_right + 20 + $pin_group_span}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Pins frozen since release 1.0: each pin moves to its box in the pin plan, which the placer's order for this
# netlist need not match
source $flow_dir/settings/pin_plan.tcl
set tech [ord::get_db_tech]
set planned {}
foreach pin $pin_plan {
    lassign $pin name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin plan: no port $name in the netlist"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    lappend planned $name
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
        error "pin plan: port [$bterm getName] has no pin"
    }
}

# Channels: along each pin edge a strip that global placement leaves empty. The steps after it still put
# ties, pin buffers and repairs there, beside the pins. Open to global placement, the strips filled with
# logic of other channels and of the band, whose nets then crossed two mouths. These blockages go in after
# the pins, which the pin placer would otherwise shift.
set column_east [expr {$column_right + $macro_halo}]
foreach channel $channels {
    lassign $channel bottom top
    set strip_bottom [expr {$bottom + $macro_halo}]
    set strip_top [expr {$top - $macro_halo}]
    create_blockage -region [list $core_left $strip_bottom $column_east [expr {min($strip_bottom + $channel_strip, $strip_top)}]] -soft
    create_blockage -region [list $core_left [expr {max($strip_top - $channel_strip, $strip_bottom)}] $column_east $strip_top] -soft
}

# Bay east of the narrower macros at the top of the column, closed to global placement. It lies over the
# wider macro below them, so the placer counts cells there as near that macro's pins, while their wires go
# round its east end.
set bay_macros {}
foreach placed [lreverse $column] {
    if {[lindex $placed 1 2] >= $column_right} break
    lappend bay_macros $placed
}
if {[llength $bay_macros] && [llength $bay_macros] < [llength $column]} {
    set bay_west $core_left
    foreach placed $bay_macros {
        set bay_west [expr {max($bay_west, [lindex $placed 1 2] + $macro_halo)}]
    }
    set wide_below [lindex $column end-[llength $bay_macros]]
    set bay_bottom [expr {[lindex $wide_below 1 3] + $macro_halo}]
    set bay_top [expr {min([lindex $bay_macros 0 1 3] + $macro_halo, $core_top)}]
    create_blockage -region [list $bay_west $bay_bottom $column_east $bay_top] -soft
}

# Macros and pins stand from here on
foreach placed $column {
    [$block findInst [lindex $placed 0]] setPlacementStatus FIRM
}

save_stage floorplan
