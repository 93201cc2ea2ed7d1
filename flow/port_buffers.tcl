# Release 2.1: every input and output port gets one buffer in the rows at its pin, fixed in place and kept
# out of later repairs, together with the net between it and the port

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/port_buffers.tcl
load_stage plain/stitched
read_timing
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set core [$block getCoreArea]
set die [$block getDieArea]
set depth_limit [ord::microns_to_dbu $port_buffer_depth]
set along_limit [ord::microns_to_dbu $port_buffer_along]

# Clock ports get their root buffers from the clock tree stage
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc bbox {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_buffer {master} {
    set cell [get_lib_cells -quiet [$master getName]]
    expr {[llength $cell] && [get_property $cell is_buffer]}
}

# Edge of a pin, and its centre along that edge
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$::die xMin]} { return [list west $y] }
    if {[$box xMax] >= [$::die xMax]} { return [list east $y] }
    if {[$box yMax] >= [$::die yMax]} { return [list north $x] }
    if {[$box yMin] <= [$::die yMin]} { return [list south $x] }
    error "pin [$bterm getName] lies on no edge of the die"
}

# Depth of a box from the core boundary on an edge, to the box's far side, and its centre along the edge
proc box_measures {edge x0 y0 x1 y1} {
    switch $edge {
        west  { list [expr {$x1 - [$::core xMin]}] [expr {($y0 + $y1) / 2}] }
        east  { list [expr {[$::core xMax] - $x0}] [expr {($y0 + $y1) / 2}] }
        north { list [expr {[$::core yMax] - $y0}] [expr {($x0 + $x1) / 2}] }
        south { list [expr {$y1 - [$::core yMin]}] [expr {($x0 + $x1) / 2}] }
    }
}

# The port buffer of each port: the one buffer on an input's net, or the buffer that drives an output's net
# alone, wherever an earlier stage left it. Any other structure gets a new buffer at the pin, ahead of what the
# net had.
set buffers {}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        error "port $name connects to no cell"
    }
    lassign [pin_edge $bterm] edge pin_along
    set iterms [$net getITerms]
    set buffer ""
    set moved_from ""
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[is_buffer [$inst getMaster]]} {
            set buffer $inst
            lassign [box_measures $edge {*}[bbox $inst]] depth along
            set moved_from [list $depth [expr {abs($along - $pin_along)}]]
            incr kept
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] port_buffer_$added]
        set inner [odb::dbNet_create $block port_buffer_net_$added]
        incr added
        # A load that an earlier stage keeps (a reset tree's first buffer) stays kept once moved
        $net setDoNotTouch 0
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm $iterms {
                set load [$iterm getInst]
                set kept_load [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $inner
                $load setDoNotTouch $kept_load
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
            set net $inner
        }
    }
    lappend buffers [list $buffer $net $edge $pin_along $name $moved_from]
}

# Macro keep-outs, placement blockages and fixed cells are taken; then each buffer, in order of its pin along the edge, goes to the
# free site nearest its pin, with the shallowest rows first
set taken {}
set halo [ord::microns_to_dbu $port_buffer_macro_halo]
foreach inst [$block getInsts] {
    lassign [bbox $inst] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
        lappend taken [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend taken [list $x0 $y0 $x1 $y1]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

set rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
}

proc place_at_pin {inst edge pin_along} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1 site orient
        if {$ry1 - $ry0 != $height} continue
        switch $edge {
            north - south {
                lassign [box_measures $edge $rx0 $ry0 $rx1 $ry1] depth
                if {$depth > $::depth_limit} continue
                set target [expr {$pin_along - $width / 2}]
            }
            west {
                if {abs(($ry0 + $ry1) / 2 - $pin_along) > $::along_limit} continue
                set target [$::core xMin]
            }
            east {
                if {abs(($ry0 + $ry1) / 2 - $pin_along) > $::along_limit} continue
                set target [expr {[$::core xMax] - $width}]
            }
        }
        # Sites outward from the target, within the row and the bounds
        set start [expr {$rx0 + max(0, round(double($target - $rx0) / $site)) * $site}]
        for {set step 0} {$step < 2 * $::along_limit / $site + 2} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $rx0 || $x + $width > $rx1} continue
                lassign [box_measures $edge $x $ry0 [expr {$x + $width}] $ry1] depth along
                if {$depth > $::depth_limit || abs($along - $pin_along) > $::along_limit} continue
                if {![free $x $ry0 [expr {$x + $width}] $ry1]} continue
                set cost [expr {$depth + abs($along - $pin_along)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $ry0 $orient]
                }
                break
            }
            if {[llength $best] && $step * $site > [lindex $best 0]} break
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName] within the bounds of its pin on the $edge edge at [ord::dbu_to_microns $pin_along] um"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

foreach entry [lsort -index 3 -integer $buffers] {
    lassign $entry inst net edge pin_along
    place_at_pin $inst $edge $pin_along
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

# The other cells leave the buffers' sites
detailed_placement
check_placement -verbose

set handle [open $report_dir/port_buffers.rpt w]
puts $handle [format "%d port buffers: %d moved to their pins, %d added; depth at most %.1f um, along the edge at most %.1f um" \
    [llength $buffers] $kept $added $port_buffer_depth $port_buffer_along]
foreach entry [lsort -index 4 -dictionary $buffers] {
    lassign $entry inst net edge pin_along name moved_from
    lassign [box_measures $edge {*}[bbox $inst]] depth along
    if {[llength $moved_from]} {
        set before [format "from %7.2f, %6.2f um" {*}[lmap value $moved_from {ord::dbu_to_microns $value}]]
    } else {
        set before "added"
    }
    puts $handle [format "  %-18s %-6s %-26s %-14s depth %6.2f um  along %6.2f um  %s" $name $edge [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $depth] [ord::dbu_to_microns [expr {abs($along - $pin_along)}]] $before]
}
close $handle

save_stage stitched
