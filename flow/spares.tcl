# Spare cells of the final revision, placed in clusters after global placement and before scan stitching and
# the clock tree, so that a later change can be made in the metal layers alone

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/spares.tcl
source $flow_dir/settings/floorplan.tcl
load_stage placed
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Keep-outs: every blockage (SRAMs with their halos, channels, the bay above u_log) and the mouth of each
# channel, the space in front of a gap between two SRAMs of the column
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set macros {}
set column_east 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [um [$box yMin]] [um [$box yMax]]]
    set column_east [expr {max($column_east, [um [$box xMax]] + $macro_halo)}]
}
set macros [lsort -real -index 0 $macros]
set mouths 0
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
    set gap_bottom [lindex $lower 1]
    set gap_top [lindex $upper 0]
    if {$gap_top - $gap_bottom < $channel_width} continue
    lappend keep_outs [list $column_east [expr {$gap_bottom - $macro_halo}] [expr {$column_east + $spare_mouth_depth}] \
        [expr {$gap_top + $macro_halo}]]
    incr mouths
}
puts "spares: [llength $keep_outs] keep-outs, $mouths of them channel mouths"

set core [$block getCoreArea]
set core_box [list [expr {[um [$core xMin]] + $spare_edge_margin}] [expr {[um [$core yMin]] + $spare_edge_margin}] \
    [expr {[um [$core xMax]] - $spare_edge_margin}] [expr {[um [$core yMax]] - $spare_edge_margin}]]

# A pin is held high when the mix names it so
proc held_high {master_name pin_name} {
    foreach {name pin} $::spare_high_pins {
        if {$name eq $master_name && $pin eq $pin_name} {
            return 1
        }
    }
    return 0
}

# Cells of one cluster in placing order, ties last, and the pins that each tie holds
set cluster_masters {}
set high_count 0
set low_count 0
foreach {master_name short count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_masters [list $master ${short}_$index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[held_high $master_name [$mterm getName]]} {
                incr high_count
            } else {
                incr low_count
            }
        }
    }
}
set high_ties [expr {($high_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set low_ties [expr {($low_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $high_ties} {incr index} {
    lappend cluster_masters [list [$db findMaster sg13g2_tiehi] tiehi_$index]
}
for {set index 0} {$index < $low_ties} {incr index} {
    lappend cluster_masters [list [$db findMaster sg13g2_tielo] tielo_$index]
}

# Footprint of a cluster
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set total_width 0.0
set cluster_area 0.0
foreach item $cluster_masters {
    set master [lindex $item 0]
    set total_width [expr {$total_width + [um [$master getWidth]]}]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cluster_width [expr {ceil($total_width / $spare_cluster_rows / $site_width + 2) * $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]
puts [format "spares: %d cells a cluster (%d high and %d low inputs on %d and %d ties), %.1f um2, %.1f x %.1f um" \
    [llength $cluster_masters] $high_count $low_count $high_ties $low_ties $cluster_area $cluster_width $cluster_height]

proc cluster_box {x y} {
    return [list [expr {$x - $::cluster_width / 2}] [expr {$y - $::cluster_height / 2}] \
        [expr {$x + $::cluster_width / 2}] [expr {$y + $::cluster_height / 2}]]
}

proc free_place {x y taken} {
    set box [cluster_box $x $y]
    lassign $::core_box cx0 cy0 cx1 cy1
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        return 0
    }
    foreach keep_out [concat $::keep_outs $taken] {
        if {[overlaps $box $keep_out]} {
            return 0
        }
    }
    return 1
}

# Grid over the standard-cell area: a point in a keep-out is left out
set centres {}
set taken {}
lassign $spare_grid_offset grid_x grid_y
lassign $core_box cx0 cy0 cx1 cy1
for {set y [expr {$cy0 + $grid_y}]} {$y < $cy1} {set y [expr {$y + $spare_grid_pitch}]} {
    for {set x [expr {$cx0 + $grid_x}]} {$x < $cx1} {set x [expr {$x + $spare_grid_pitch}]} {
        if {[free_place $x $y $taken]} {
            lappend centres [list $x $y grid]
            lappend taken [cluster_box $x $y]
        }
    }
}
set grid_count [llength $centres]

# Units that a late change most likely touches: clusters round the mean place of their registers, each
# moved round the circle in steps of 30 degrees, then out in steps of 5 um, until it is clear of keep-outs and
# other clusters
foreach {pattern count} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]]}]
        incr registers
    }
    if {!$registers} {
        error "spares: no register matches $pattern"
    }
    set mean_x [expr {$sum_x / $registers}]
    set mean_y [expr {$sum_y / $registers}]
    puts [format "spares: %d registers of %s, mean place (%.1f, %.1f) um" $registers $pattern $mean_x $mean_y]
    for {set index 0} {$index < $count} {incr index} {
        set angle [expr {2 * acos(-1) * ($index + 0.25) / $count}]
        set placed 0
        for {set radius $spare_unit_radius} {$radius < 4 * $spare_unit_radius && !$placed} {set radius [expr {$radius + 5.0}]} {
            foreach turn {0 1 -1 2 -2 3 -3 4 -4 5 -5 6} {
                set x [expr {$mean_x + $radius * cos($angle + $turn * acos(-1) / 6)}]
                set y [expr {$mean_y + $radius * sin($angle + $turn * acos(-1) / 6)}]
                if {[free_place $x $y $taken]} {
                    lappend centres [list $x $y $pattern]
                    lappend taken [cluster_box $x $y]
                    set placed 1
                    break
                }
            }
        }
        if {!$placed} {
            error "spares: no free place for a cluster near $pattern"
        }
    }
}

# Cells of each cluster in rows from its south-west corner, ties wired by pin count
set spare_count 0
set report [open $report_dir/spares.rpt w]
puts $report "# Spare clusters: cluster, centre (um), reason, then each cell with master and place, and each tie net with its pins"
set cluster 0
foreach centre $centres {
    lassign $centre x y reason
    lassign [cluster_box $x $y] x0 y0
    set row_index [expr {int(floor(($y0 - [um [$core yMin]]) / $row_height))}]
    set prefix [format "spare_%02d" $cluster]
    puts $report [format "cluster %s centre %.1f %.1f %s" $prefix $x $y $reason]
    set high_pins {}
    set low_pins {}
    set untouched {}
    set cursor $x0
    set level 0
    set row_width [expr {$cluster_width - 2 * $site_width}]
    foreach item $cluster_masters {
        lassign $item master short
        set width [um [$master getWidth]]
        if {$cursor + $width > $x0 + $row_width + 1e-6} {
            incr level
            set cursor $x0
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$short]
        set place_x [expr {round($cursor / $site_width) * $site_width}]
        set place_y [expr {[um [$core yMin]] + ($row_index + $level) * $row_height}]
        set site_row [lindex [$block getRows] [expr {$row_index + $level}]]
        $inst setOrient [$site_row getOrient]
        $inst setLocation [ord::microns_to_dbu $place_x] [ord::microns_to_dbu $place_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
        incr spare_count
        if {![$master isSequential]} {
            lappend untouched $inst
        }
        puts $report [format "  cell %s %s %.2f %.2f" [$inst getName] [$master getName] $place_x $place_y]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[held_high [$master getName] [$mterm getName]]} {
                lappend high_pins [$inst findITerm [$mterm getName]]
            } else {
                lappend low_pins [$inst findITerm [$mterm getName]]
            }
        }
    }
    foreach {kind level pins output} [list tiehi high $high_pins L_HI tielo low $low_pins L_LO] {
        set index 0
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie [$block findInst ${prefix}_${kind}_$index]
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [$tie findITerm $output] connect $net
            set names {}
            foreach pin [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $pin connect $net
                lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
            $net setDoNotTouch 1
            puts $report "  tie [$net getName] [join $names { }]"
            incr index
        }
    }

    # Repairs leave the gates and ties alone; the flip-flops stay free for the tree builder
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    incr cluster
}
close $report
global_connect

# Legal places for the clusters; the cells they displace move aside
detailed_placement
check_placement -verbose

set spare_area [expr {$cluster * $cluster_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d clusters (%d on the grid, %d by units), %d cells, %.0f um2, %.2f%% of the other cells' %.0f um2" \
    $cluster $grid_count [expr {$cluster - $grid_count}] $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

save_stage spares
