# Buffers on the ports, then the scan chains stitched by location, one clock to a chain, each a U
# through its own strip

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/scan.tcl

# The final revision stitches the database with its spare cells
if {[info exists env(STITCH_START)]} {
    load_stage $env(STITCH_START)
} else {
    load_stage placed
}
read_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# A buffer on each port that switches. The scan ports are left to the stitching: scan_in has no load
# yet and scan_out is still constant.
buffer_ports -inputs -outputs

# Scan flops by clock
set flops_of {}
set clock_of {}
foreach clock [dict keys $scan_chains] {
    dict set flops_of $clock {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $clock_of $name]} {
            error "$name is clocked by both [dict get $clock_of $name] and $clock"
        }
        dict set clock_of $name $clock
        dict lappend flops_of $clock $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $clock_of [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by none of [dict keys $scan_chains]"
    }
}

# Synchronizers: each becomes one group, its stages in data order
proc register_base {inst} {
    if {[regexp {^(.*)\.([A-Za-z0-9_]+)\$} [$inst getName] -> prefix base]} {
        return [list $prefix $base]
    }
    return {}
}
set grouped {}
set groups {}
foreach clock [dict keys $scan_chains] {
    set by_name {}
    foreach inst [dict get $flops_of $clock] {
        set parts [register_base $inst]
        if {[llength $parts]} { dict set by_name [join $parts /] $inst }
    }
    dict set groups $clock {}
    foreach inst [dict get $flops_of $clock] {
        set parts [register_base $inst]
        if {![llength $parts]} continue
        lassign $parts prefix base
        foreach stages $synchronizer_stages {
            if {$base ne [lindex $stages 0]} continue
            set group [list $inst]
            foreach stage [lrange $stages 1 end] {
                if {![dict exists $by_name $prefix/$stage]} {
                    error "synchronizer $prefix: no stage $stage on $clock"
                }
                set next [dict get $by_name $prefix/$stage]
                set data [[[lindex $group end] findITerm Q] getNet]
                if {$data eq "NULL" || [[$next findITerm D] getNet] ne $data} {
                    error "synchronizer $prefix: $stage does not take the previous stage's output"
                }
                lappend group $next
            }
            foreach member $group { dict set grouped [$member getName] 1 }
            dict lappend groups $clock $group
        }
    }
    foreach inst [dict get $flops_of $clock] {
        if {![dict exists $grouped [$inst getName]]} { dict lappend groups $clock [list $inst] }
    }
}

# Location of a group: the mean of its flops' centres, in microns
proc group_point {group} {
    set x 0.0
    set y 0.0
    foreach inst $group {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $group]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Groups through bands of the given height, left to right and back, upwards or downwards
proc zigzag {items band upward} {
    set rows {}
    foreach item $items {
        dict lappend rows [expr {int(floor([lindex $item 2] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Strips of equal flop counts from west to east, one a chain; each chain runs up the strip's west
# half and down its east half, so that it starts and ends at the south edge beside the scan ports
set chains {}
foreach clock [dict keys $scan_chains] {
    set numbers [dict get $scan_chains $clock]
    set items {}
    set total 0
    foreach group [dict get $groups $clock] {
        lassign [group_point $group] x y
        lappend items [list $group $x $y]
        incr total [llength $group]
    }
    set items [lsort -real -index 1 $items]
    set strip 0
    set count 0
    set members {}
    foreach item $items {
        dict lappend members $strip $item
        incr count [llength [lindex $item 0]]
        if {$count >= ($strip + 1) * double($total) / [llength $numbers] && $strip < [llength $numbers] - 1} {
            incr strip
        }
    }
    foreach number $numbers index [lsort -integer [dict keys $members]] {
        set strip_items [dict get $members $index]
        set half [expr {[llength $strip_items] / 2}]
        set order [concat \
            [zigzag [lrange $strip_items 0 [expr {$half - 1}]] $scan_band_height 1] \
            [zigzag [lrange $strip_items $half end] $scan_band_height 0]]
        set flops {}
        foreach item $order { lappend flops {*}[lindex $item 0] }
        dict set chains $number [list $clock $flops]
    }
}

# No chain ends on a first stage, and every first stage is followed by its own second stage
set first_stages {}
foreach stages $synchronizer_stages { lappend first_stages [lindex $stages 0] [lindex $stages 1] }
foreach number [dict keys $chains] {
    set flops [lindex [dict get $chains $number] 1]
    foreach inst $flops next [lrange $flops 1 end] {
        set parts [register_base $inst]
        if {![llength $parts]} continue
        lassign $parts prefix base
        foreach {first second} $first_stages {
            if {$base ne $first} continue
            if {$next eq ""} { error "chain $number ends on the first stage [$inst getName]" }
            if {[register_base $next] ne [list $prefix $second]} {
                error "chain $number: first stage [$inst getName] is followed by [$next getName]"
            }
        }
    }
}

# Stitching: each scan_in port through a buffer to the first flop, each Q to the next flop's SCD,
# and the last Q to the buffer of its scan_out port, which the RTL left on a tie cell
set db [ord::get_db]
set scan_tie [$block findNet scan_tie_low]
$scan_tie setDoNotTouch 0
set tie_nets [list $scan_tie]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock flops

    set port [$block findBTerm "scan_in\[$number\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$number\]"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] scan_in_buffer_$number]
    lassign [$port getFirstPinLocation] found port_x port_y
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_chain_in_$number]
    [$buffer findITerm X] connect $previous

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_[$inst getId]]
            $output connect $previous
        }
    }

    set port_net [[$block findBTerm "scan_out\[$number\]"] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$number\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
}

# Tie cells left without loads
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
if {[$block findNet scan_tie_low] ne "NULL"} {
    error "scan_tie_low still has loads after stitching"
}

# Chain order, for the shift simulation
set handle [open $report_dir/scan_chains.rpt w]
puts $handle "# Scan chains: chain, position from scan_in, flop instance"
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock flops
    puts $handle "# chain $number clock $clock length [llength $flops] scan_in\[$number\] scan_out\[$number\]"
}
foreach number [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [lindex [dict get $chains $number] 1] {
        puts $handle "$number $position [$inst getName]"
        incr position
    }
}
close $handle

# scan_en tree: the buffers that placement strung along it come out, and a tree of clusters of at
# most eight loads each takes their place, with one buffer at the port
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set nets [list [list $port_net 0]]
set removed {}
set removed_nets {}
while {[llength $nets]} {
    set next {}
    foreach entry $nets {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getBTerm] ne "NULL"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend next [list [$term getNet] [expr {$inverted ^ [string match *inv* $kind]}]]
                    }
                }
                lappend removed $inst
            } else {
                if {$inverted} { error "[$inst getName] takes scan_en inverted" }
                lappend sinks $iterm
            }
        }
        if {$net ne $port_net} { lappend removed_nets $net }
    }
    set nets $next
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
foreach net $removed_nets {
    odb::dbNet_destroy $net
}
foreach iterm $sinks {
    $iterm connect $port_net
}

# Clusters of loads by halving along the longer side, each as full as the count allows
proc split_loads {items limit} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    set parts [expr {($count + $limit - 1) / $limit}]
    set left [expr {round(double($count) * ($parts / 2) / $parts)}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    return [concat [split_loads [lrange $items 0 [expr {$left - 1}]] $limit] [split_loads [lrange $items $left end] $limit]]
}
set db [ord::get_db]
set tree_buffer [$db findMaster $scan_enable_buffer]
set loads $sinks
set level 0
while {1} {
    set items [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set groups [expr {[llength $loads] > $scan_enable_fanout ? [split_loads $items $scan_enable_fanout] : [list $items]}]
    set loads {}
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $tree_buffer scan_enable_buffer_${level}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $port_net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend loads [$buffer findITerm A]
        incr index
    }
    incr level
    if {[llength $loads] == 1} break
}

# Long scan wires and the new cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Chain lengths and the scan_en tree by level
set handle [open $report_dir/scan_summary.rpt w]
foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] clock flops
    set length 0.0
    foreach inst $flops next [lrange $flops 1 end] {
        if {$next eq ""} break
        lassign [[$inst findITerm Q] getAvgXY] found x0 y0
        lassign [[$next findITerm SCD] getAvgXY] found x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $handle [format "chain %d  clock %-8s  flops %4d  flop to flop %6.0f um" $number $clock [llength $flops] [ord::dbu_to_microns [expr {round($length)}]]]
}
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    set sinks 0
    set widest 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} { lappend next [$term getNet] }
                }
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts $handle [format "scan_en level %d  nets %4d  largest fanout %3d  sinks %4d" $level [llength $nets] $widest $sinks]
    set nets $next
    incr level
}
close $handle

save_stage stitched
