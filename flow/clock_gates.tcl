# Clock gates of release 2.0, after placement and ahead of the scan chains and the clock tree. Each gate
# moves to the centre of its registers, and a gate whose registers lie beyond its reach is copied, one copy for
# each compact cluster, with the same enable and test enable.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_gates.tcl
load_stage reset_tree
read_timing
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set gate_master [$db findMaster $clock_gate_cell]
if {$gate_master eq "NULL"} {
    error "no master $clock_gate_cell"
}

# Items are a pin with its x and y in database units
proc centre {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Farthest distance from the centre, in microns
proc radius {items} {
    lassign [centre $items] x y
    set far 0
    foreach item $items {
        set far [expr {max($far, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
    }
    return [ord::dbu_to_microns $far]
}

# Clusters within the reach: a cluster beyond it is cut at the widest gap along its longer side, unless a
# part would have fewer than the least sinks
proc clusters {items} {
    if {[radius $items] <= $::clock_gate_reach} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set least $::clock_gate_least_sinks
    set cut -1
    set widest -1
    for {set index $least} {$index <= [llength $items] - $least} {incr index} {
        set gap [expr {[lindex $items $index $axis] - [lindex $items [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    if {$cut < 0} { return [list $items] }
    return [concat [clusters [lrange $items 0 [expr {$cut - 1}]]] [clusters [lrange $items $cut end]]]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set gates [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set inst
}]
if {![llength $gates]} {
    error "no $clock_gate_cell in the design"
}

set lines {}
set copies 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    set items {}
    foreach iterm [$gated getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }
    if {![llength $items]} {
        error "clock gate [$gate getName] drives nothing"
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set spread [radius $items]
    set groups [clusters $items]

    # The first cluster keeps the gate, and every other gets a copy on the same clock, enable and test enable
    place_at $gate [centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy [centre $group]
        incr copies
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found new_x new_y
    set moved [ord::dbu_to_microns [expr {abs($new_x - $gate_x) + abs($new_y - $gate_y)}]]
    lappend lines [format "%-52s %4d registers, %4.0f um from their centre at most, moved %4.0f um, %d cluster(s): %s" \
        [$gate getName] [llength $items] $spread $moved [llength $groups] \
        [join [lmap group $groups {format "%d within %.0f um" [llength $group] [radius $group]}] {, }]]
}
global_connect
detailed_placement
check_placement -verbose

set handle [open $report_dir/clock_gates.rpt w]
puts $handle "[llength $gates] clock gates, $copies copies for registers beyond a reach of $clock_gate_reach um"
puts $handle [join $lines \n]
close $handle

save_stage clock_gates
