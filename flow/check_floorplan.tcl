# Floorplan check: the placed design and the flow's settings against the floorplan targets
# The DEF to check is named by CHECK_DEF; with CHECK_REVISION=final, CHECK_BASE_DEF names the base's floorplan

set flow_dir [file dirname [file normalize [info script]]]
set def_file $env(CHECK_DEF)
set revision [expr {[info exists env(CHECK_REVISION)] ? $env(CHECK_REVISION) : "base"}]
if {$revision ni {base final}} {
    error "CHECK_REVISION is base or final, not $revision"
}
source $flow_dir/settings/floorplan.tcl

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Locked limits: the top signal and supply layers
set limits_file [file join $flow_dir .. signoff cfr.limits.toml]
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer]} {
    fail "routing layers not found in $limits_file"
}

# Settings: routing layers and the column's rule that pins face the channels
if {$signal_layer_low ne "Metal2" || $signal_layer_high ne $top_layer} {
    fail "signal layers $signal_layer_low-$signal_layer_high, the specification's are Metal2-$top_layer"
}
foreach below [lrange $macro_column 0 end-1] above [lrange $macro_column 1 end] {
    set pair "[lindex $below 0] and [lindex $above 0]"
    switch [lindex $below 3] {
        channel { if {[lindex $below 2] ne "MX" || [lindex $above 2] ne "R0"} { fail "settings: $pair do not face their channel" } }
        back { if {[lindex $below 2] ne "R0" || [lindex $above 2] ne "MX"} { fail "settings: $pair are not back to back" } }
        default { fail "settings: [lindex $below 0] is not the top of the column" }
    }
}
if {$channel_width < 80.0} {
    fail "settings: channels of $channel_width um, narrower than 80 um"
}

# Outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "outline: die %.1f x %.1f um, aspect %.2f, core %.1f x %.1f um" $die_width $die_height $aspect \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
if {$aspect > 1.5} {
    fail [format "aspect ratio %.2f over 1.5" $aspect]
}

# Macros: each entry of the column found once, in order from the south up, flush west, with its orientation
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set column {}
foreach entry $macro_column {
    lassign $entry pattern master orientation above
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macro $pattern: [llength $found] instances of $master"
        continue
    }
    set inst [lindex $found 0]
    set box [box_um [$inst getBBox]]
    lappend column [list $inst $box $above]
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], its pins face the wrong way ($orientation expected)"
    }
    if {abs([lindex $box 0] - $core_x0) > 0.01} {
        fail "macro [$inst getName] is not against the west edge of the core"
    }
    if {[lindex $box 0] < $core_x0 || [lindex $box 1] < $core_y0 || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} {
        fail "macro [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
}
if {[llength $macros] != [llength $macro_column]} {
    fail "[llength $macros] macros in the design, [llength $macro_column] in the column"
}

# Final revision: each SRAM where the base's floorplan has it, in the same orientation
if {$revision eq "final"} {
    set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
    set handle [open $env(CHECK_BASE_DEF)]
    set base_text [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $base_text -> base_units]} {
        fail "$env(CHECK_BASE_DEF) gives no units"
        set base_units 1000
    }
    set base_places {}
    foreach line [split $base_text \n] {
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
            && $master in $sram_masters} {
            dict set base_places $name [list [expr {double($x) / $base_units}] [expr {double($y) / $base_units}] \
                [dict get $def_orients $orient]]
        }
    }
    if {![dict size $base_places]} {
        fail "$env(CHECK_BASE_DEF) places no SRAM"
    }
    foreach inst $macros {
        set name [$inst getName]
        if {![dict exists $base_places $name]} {
            fail "macro $name is not in the base's floorplan"
            continue
        }
        lassign [$inst getLocation] x y
        set place [list [um $x] [um $y] [$inst getOrient]]
        lassign [dict get $base_places $name] base_x base_y base_orient
        if {abs([lindex $place 0] - $base_x) > 0.0005 || abs([lindex $place 1] - $base_y) > 0.0005 || [lindex $place 2] ne $base_orient} {
            fail [format "macro %s at (%.2f, %.2f) um %s, the base has it at (%.2f, %.2f) um %s" $name {*}$place \
                $base_x $base_y $base_orient]
        }
        dict unset base_places $name
    }
    foreach name [dict keys $base_places] {
        fail "macro $name of the base's floorplan is missing"
    }
}

foreach below [lrange $column 0 end-1] above [lrange $column 1 end] {
    set gap [expr {[lindex $above 1 1] - [lindex $below 1 3]}]
    if {$gap < 0} {
        fail "macros [[lindex $below 0] getName] and [[lindex $above 0] getName] overlap or are out of order"
    } elseif {[lindex $below 2] eq "channel" && $gap < $channel_width} {
        fail [format "channel above %s is %.1f um, under %.1f um" [[lindex $below 0] getName] $gap $channel_width]
    }
}

# Keep-outs: no cell over a strip or in its halo
set keep_outs {}
set macro_area 0.0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
    lappend keep_outs [list [$inst getName] [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
}
set cell_area 0.0
set spare_area 0.0
set intruders 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $box [lindex $keep_out 1]]} {
            if {[incr intruders] <= 10} {
                fail "cell [$inst getName] lies over macro [lindex $keep_out 0] or its $macro_halo um halo"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells lie in keep-outs"
}

# Utilization: cell area without fill over the core less the macros. The base is held to its target and
# to what the final revision would reach with its growth, the final to the target times the growth.
# Between placement and the routed layout the tree and repairs add cells that recovery takes back, so the
# port buffer check leaves the limits out there.
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[info exists env(CHECK_PORT_BUFFERS)] && $env(CHECK_PORT_BUFFERS) in {stitched tree}} {
    puts [format "utilization: %.1f%%, not held to its limits at this stage" $utilization]
} elseif {$revision eq "base"} {
    set final_utilization [expr {$utilization * $utilization_final_growth}]
    puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2), final revision about %.1f%%" \
        $utilization $cell_area $free_area $final_utilization]
    if {$utilization > $utilization_base_pct + $utilization_tolerance_pct} {
        fail [format "utilization %.1f%% over the base target of %.1f%%" $utilization $utilization_base_pct]
    }
    if {$final_utilization > $utilization_final_limit_pct} {
        fail [format "the final revision would reach %.1f%%, over %.1f%%" $final_utilization $utilization_final_limit_pct]
    }
} else {
    set target [expr {$utilization_base_pct * $utilization_final_growth}]
    puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2), final revision target %.1f%%" \
        $utilization $cell_area $free_area $target]
    puts [format "utilization without spare cells: %.1f%% (%.0f um2 of spares left out)" \
        [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $spare_area]
    if {$utilization > $target + $utilization_tolerance_pct} {
        fail [format "utilization %.1f%% over the final target of %.1f%%" $utilization $target]
    }
    if {$utilization > $utilization_final_limit_pct} {
        fail [format "utilization %.1f%% over the final revision's limit of %.1f%%" $utilization $utilization_final_limit_pct]
    }
}

# Pins: on their edge and layer; the observation bus just east of the column, the sample input at channel 1
set column_right $core_x0
foreach placed $column { set column_right [expr {max($column_right, [lindex $placed 1 2])}] }
set obs_range [list $column_right [expr {$column_right + $macro_halo + $obs_pin_span + 20.0}]]
set channel1 {}
if {[llength $column] > 1} {
    set channel1 [list [lindex $column 0 1 3] [lindex $column 1 1 1]]
}
set groups [list \
    west $pins_west {} $channel1 \
    east $pins_east {} {} \
    north $pins_north_ring {} {} \
    north $pins_north_core {} {} \
    north $pins_north_obs $obs_range {} \
    south $pins_south_obs $obs_range {} \
    south $pins_south_test {} {}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}
set allowed [lrange $layers [lsearch $layers $signal_layer_low] [lsearch $layers $signal_layer_high]]
set matched_groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not $supply_layer"
                }
            }
        }
        continue
    }
    set group -1
    foreach {edge patterns x_range y_range} $groups {
        incr group
        foreach pattern $patterns {
            if {[string match $pattern $name]} { break }
            set pattern ""
        }
        if {$pattern ne ""} break
    }
    if {$pattern eq ""} {
        fail "pin $name belongs to no edge"
        continue
    }
    dict set matched_groups $group 1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set side ""
            if {$x0 <= $die_x0 + 0.01} { set side west }
            if {$x1 >= $die_x1 - 0.01} { set side east }
            if {$y1 >= $die_y1 - 0.01} { set side north }
            if {$y0 <= $die_y0 + 0.01} { set side south }
            if {$side ne $edge} {
                fail "pin $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $edge"
            }
            if {[[$box getTechLayer] getName] ni $allowed} {
                fail "pin $name on [[$box getTechLayer] getName], outside $signal_layer_low-$signal_layer_high"
            }
            if {[llength $x_range] && ($x0 < [lindex $x_range 0] || $x1 > [lindex $x_range 1])} {
                fail [format "pin %s at x %.1f um, not just east of the column (%.1f to %.1f um)" $name $x0 {*}$x_range]
            }
            if {[llength $y_range] && ($y0 < [lindex $y_range 0] || $y1 > [lindex $y_range 1])} {
                fail [format "pin %s at y %.1f um, outside channel 1 (%.1f to %.1f um)" $name $y0 {*}$y_range]
            }
        }
    }
}
for {set group 0} {$group < [llength $groups] / 4} {incr group} {
    if {![dict exists $matched_groups $group]} {
        fail "no pin of [lindex $groups [expr {$group * 4 + 1}]]"
    }
}

# Port buffers, once the stitching has made them (CHECK_PORT_BUFFERS=stitched, tree or routed): each port's net
# reaches one buffer, which lies in the rows within a depth of the core boundary that faces the pin and
# within a distance of the pin along that edge. Clock ports count from the tree on, since their root
# buffers come with it.
# Each miss is a FAIL line of its own, with the port and its figure, because the listed misses of the
# frozen layouts are compared with them line by line.
if {[info exists env(CHECK_PORT_BUFFERS)]} {
    set stage $env(CHECK_PORT_BUFFERS)
    if {$stage ni {stitched tree routed}} {
        error "CHECK_PORT_BUFFERS is stitched, tree or routed, not $stage"
    }
    source $flow_dir/settings/port_buffers.tcl
    foreach lib $slow_libs {
        read_liberty $lib
    }
    set clock_ports {}
    set handle [open $env(SDC_FUNC)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} { lappend clock_ports $port }
    }
    close $handle
    if {![llength $clock_ports]} {
        fail "no clock port found in $env(SDC_FUNC)"
    }
    lassign [list [$block getCoreArea] [$block getDieArea]] core die
    set worst {}
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set clock [expr {$name in $clock_ports}]
        if {$clock && $stage eq "stitched"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            fail "port $name reaches no cell"
            continue
        }
        set iterms [$net getITerms]
        if {!$clock && ([llength $iterms] != 1 || [llength [$net getBTerms]] != 1)} {
            fail "port $name: its net has [llength $iterms] cells and [llength [$net getBTerms]] ports, not one buffer"
            continue
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [get_lib_cells -quiet [$master getName]]
            if {!$clock && (![llength $cell] || ![get_property $cell is_buffer])} {
                fail "port $name: [$inst getName] ([$master getName]) is not a buffer"
            }
            set box [$inst getBBox]
            if {[$pin xMin] <= [$die xMin]} {
                lassign [list west [expr {[$box xMax] - [$core xMin]}] [expr {([$box yMin] + [$box yMax]) / 2 - $pin_y}]] edge depth along
            } elseif {[$pin xMax] >= [$die xMax]} {
                lassign [list east [expr {[$core xMax] - [$box xMin]}] [expr {([$box yMin] + [$box yMax]) / 2 - $pin_y}]] edge depth along
            } elseif {[$pin yMax] >= [$die yMax]} {
                lassign [list north [expr {[$core yMax] - [$box yMin]}] [expr {([$box xMin] + [$box xMax]) / 2 - $pin_x}]] edge depth along
            } else {
                lassign [list south [expr {[$box yMax] - [$core yMin]}] [expr {([$box xMin] + [$box xMax]) / 2 - $pin_x}]] edge depth along
            }
            set depth [um $depth]
            set along [expr {abs([um $along])}]
            if {![dict exists $worst $edge]} { dict set worst $edge {0 {} 0 {}} }
            lassign [dict get $worst $edge] worst_depth depth_port worst_along along_port
            if {$depth > $worst_depth} { lassign [list $depth $name] worst_depth depth_port }
            if {$along > $worst_along} { lassign [list $along $name] worst_along along_port }
            dict set worst $edge [list $worst_depth $depth_port $worst_along $along_port]
            if {$depth > $port_buffer_depth && [incr misplaced] <= 10} {
                fail [format "port %s: %s (%s) lies %.2f um deep in the rows of the %s edge, over %.1f um" \
                    $name [$inst getName] [$master getName] $depth $edge $port_buffer_depth]
            }
            if {$along > $port_buffer_along && [incr misplaced] <= 10} {
                fail [format "port %s: %s (%s) lies %.2f um along the %s edge from its pin, over %.1f um" \
                    $name [$inst getName] [$master getName] $along $edge $port_buffer_along]
            }
        }
    }
    if {$misplaced > 10} {
        fail "[expr {$misplaced - 10}] more port buffers lie beyond their bounds"
    }
    dict for {edge figures} $worst {
        puts [format "port buffers, %s edge: deepest %.2f um (%s), furthest along %.2f um (%s); bounds %.1f and %.1f um" \
            $edge {*}$figures $port_buffer_depth $port_buffer_along]
    }
}

if {$failures} {
    puts "floorplan check: $failures failures in $def_file"
    exit 1
}
puts "floorplan check: passed, $def_file"
