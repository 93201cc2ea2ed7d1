# Reset trees of the final revision: the buffers that placement's repair strung behind each reset
# synchronizer come out, and a tree of clusters of at most eight loads takes their place

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/reset_tree.tcl
load_stage spares
read_timing
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Output function of a cell from the Liberty: its inputs and a Tcl expression over them, or nothing for a
# cell with state or more than one output
set cell_functions {}
proc cell_function {master} {
    set name [$master getName]
    if {[dict exists $::cell_functions $name]} {
        return [dict get $::cell_functions $name]
    }
    set function {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
        set inputs {}
        set outputs {}
        foreach pin [get_lib_pins -of_objects $cell] {
            switch [get_property $pin direction] {
                input { lappend inputs [get_property $pin name] }
                output { lappend outputs [get_property $pin function] }
            }
        }
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex $outputs 0]]
        if {[llength $outputs] == 1 && [llength $names] && ![llength [lmap pin $names { if {$pin in $inputs} continue; set pin }]]
                && [regexp {^[A-Za-z0-9_!*+^&|() ]+$} [lindex $outputs 0]]} {
            set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [lindex $outputs 0] {$value(&)}]
            set function [list $inputs [string map {* && & && + || | ||} $expression]]
        }
    }
    dict set ::cell_functions $name $function
    return $function
}

# Output of a cell for values of its inputs, a list of pin and value
proc evaluate {function values} {
    array set value $values
    expr [lindex $function 1] ? 1 : 0
}

# 0 for a cell that passes its one input, 1 for one that inverts it, empty for any other
proc repeater_polarity {inst} {
    set function [cell_function [$inst getMaster]]
    if {[llength [lindex $function 0]] != 1} { return "" }
    set pin [lindex $function 0]
    set low [evaluate $function [list $pin 0]]
    if {$low == [evaluate $function [list $pin 1]]} { return "" }
    return $low
}

proc repeater {inst} {
    expr {[repeater_polarity $inst] ne ""}
}

proc inverter {inst} {
    expr {[repeater_polarity $inst] eq "1"}
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no input"
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]]} {
        error "[$net getName] reaches a port"
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net of the port that a net comes from through buffers and inverters, the repeaters on the way and
# whether they invert
proc port_path {net} {
    set repeaters {}
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![repeater $driver]} {
            return ""
        }
        lappend repeaters $driver
        set inverted [expr {$inverted ^ [inverter $driver]}]
        set net [[input_pin $driver] getNet]
    }
    return [list $net $repeaters $inverted]
}

# Clusters of loads by halving along the longer side, each as full as the count allows. Items are a
# payload with its x and y.
proc split_groups {items limit} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    set parts [expr {($count + $limit - 1) / $limit}]
    set left [expr {round(double($count) * ($parts / 2) / $parts)}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    return [concat [split_groups [lrange $items 0 [expr {$left - 1}]] $limit] \
        [split_groups [lrange $items $left end] $limit]]
}

# Tree from the loads up to a single cell, one buffer at the centre of each cluster, or the top cell at
# the given place; returns the top cell's input and adds the cells and nets to the tree's record
set tree_cells {}
set tree_nets {}
proc build_tree {prefix loads top_master {top_place {}}} {
    set level 0
    set levels {}
    while {1} {
        set items [lmap iterm $loads {
            lassign [$iterm getAvgXY] found x y
            list $iterm $x $y
        }]
        set groups [split_groups $items $::reset_tree_fanout]
        set top [expr {[llength $groups] == 1}]
        set master_name [lindex $::reset_tree_buffers [expr {min($level, [llength $::reset_tree_buffers] - 1)}]]
        if {$top && $top_master ne ""} {
            set master_name $top_master
        }
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set loads {}
        set index 0
        set widest 0
        set level_nets {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            if {$top && [llength $top_place]} {
                lassign $top_place x y
            }
            set cell [odb::dbInst_create $::block $master ${prefix}_${level}_$index]
            $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $cell setPlacementStatus PLACED
            set net [odb::dbNet_create $::block ${prefix}_net_${level}_$index]
            [output_pin $cell] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend ::tree_cells $cell
            lappend ::tree_nets $net
            lappend level_nets $net
            lappend loads [input_pin $cell]
            set widest [expr {max($widest, [llength $group])}]
            incr index
        }
        lappend levels [list $level $index $master_name $widest $level_nets]
        incr level
        if {$top} break
    }
    return [list [lindex $loads 0] $levels]
}

# Test mode mux that a load of the synchronizer's path stands for: the cell has to pass the reset that
# reaches the load while the test mode port is low, and the reset of another port while it is high. Returns
# the mux's pins and polarities, or an error.
proc test_mux {name load} {
    set inst [$load getInst]
    set function [cell_function [$inst getMaster]]
    set others {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $load} { lappend others $iterm }
    }
    if {[llength [lindex $function 0]] != 3 || [llength $others] != 2} {
        error "reset $name: [pin_name $load] takes the synchronizer's output ahead of the test mode mux"
    }
    set select ""
    set raw ""
    foreach iterm $others {
        set path [port_path [$iterm getNet]]
        if {$path eq ""} {
            error "reset $name: [pin_name $iterm] of the cell behind the synchronizer comes from no port"
        }
        if {[[lindex [[lindex $path 0] getBTerms] 0] getName] eq $::reset_test_port} {
            set select $iterm
            set select_path $path
        } else {
            set raw $iterm
            set raw_path $path
        }
    }
    if {$select eq "" || $raw eq ""} {
        error "reset $name: [$inst getName] follows the synchronizer, and no $::reset_test_port selects it between two resets"
    }

    # Output for each test mode, raw reset and synchronized reset, by the cell's function
    set pins [lmap iterm [list $select $raw $load] {[$iterm getMTerm] getName}]
    set table {}
    foreach test {0 1} {
        foreach raw_value {0 1} {
            foreach reset_value {0 1} {
                lappend table [evaluate $function [list [lindex $pins 0] [expr {$test ^ [lindex $select_path 2]}] \
                    [lindex $pins 1] $raw_value [lindex $pins 2] $reset_value]]
            }
        }
    }
    lassign $table off00 off01 off10 off11 on00 on01 on10 on11
    if {$off00 != $off10 || $off01 != $off11 || $off00 == $off01 || $on00 != $on01 || $on10 != $on11 || $on00 == $on10} {
        error "reset $name: [$inst getName] ([[$inst getMaster] getName]) does not select the port's reset in test mode and the synchronizer's outside it"
    }
    if {$on00 != $off00} {
        error "reset $name: [$inst getName] ([[$inst getMaster] getName]) passes the two resets at opposite polarities"
    }
    return [dict create inst $inst input $load select $select raw $raw raw_net [lindex $raw_path 0] \
        raw_repeaters [lindex $raw_path 1] raw_inverted [lindex $raw_path 2] output_inverted $off00]
}

# Repeaters that are left without loads, from a net back towards its source
proc drop_unloaded {net} {
    while {![llength [$net getBTerms]] && ![llength [loads_of $net]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![repeater $driver] || [$driver isDoNotTouch]} return
        set next [[input_pin $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Trees, one a reset
set summary {}
foreach {name pattern} $reset_trees {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "reset $name: [llength $matches] registers match $pattern"
    }
    set synchronizer [lindex $matches 0]
    set synchronizer_net [[output_pin $synchronizer] getNet]

    # Buffers and inverters between the synchronizer and the test mode muxes. Synthesis may copy the mux, and
    # every copy has to take the same two resets.
    set chain {}
    set muxes {}
    set nets [list [list $synchronizer_net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[repeater $inst]} {
                lappend chain $inst
                lappend nets [list [[output_pin $inst] getNet] [expr {$inverted ^ [inverter $inst]}]]
                continue
            }
            set record [test_mux $name $load]
            dict set record chain_inverted $inverted
            if {[dict get $record raw_inverted] != $inverted} {
                error "reset $name: the mux selects the reset and the port's reset at opposite polarities"
            }
            lappend muxes $record
        }
    }
    if {![llength $muxes]} {
        error "reset $name: no test mode mux follows the synchronizer"
    }
    set mux_record [lindex $muxes 0]
    set mux [dict get $mux_record inst]
    set mux_input [dict get $mux_record input]
    set chain_inverted [dict get $mux_record chain_inverted]
    set mux_inverted [dict get $mux_record output_inverted]
    set raw_net [dict get $mux_record raw_net]
    set raw_port [[lindex [$raw_net getBTerms] 0] getName]

    # Copies of the mux go, and their loads join the tree of the first
    set copies {}
    foreach record [lrange $muxes 1 end] {
        if {[dict get $record raw_net] ne $raw_net} {
            error "reset $name: the muxes behind the synchronizer take the resets of two ports"
        }
        set copy [dict get $record inst]
        set copy_net [[output_pin $copy] getNet]
        lappend copies [list $copy_net [expr {[dict get $record chain_inverted] ^ [dict get $record output_inverted] ^ $mux_inverted}]]
        set inputs [list [[dict get $record select] getNet] [[dict get $record raw] getNet]]
        odb::dbInst_destroy $copy
        foreach net $inputs {
            drop_unloaded $net
        }
    }

    # The raw reset keeps one buffer at its port, which sign-off asks for. It also gives the port's path to
    # the first stage its hold time in scan shift, which the layout's constraints leave untimed. Left free,
    # the clock tree's repair once joined the first stage straight to the port.
    #
    # Synthesis may hand the mux both resets inverted. Both inputs then take the resets themselves, and the
    # loads of the mux's output take their polarity from the tree below.
    if {$chain_inverted} {
        set iterm [dict get $mux_record raw]
        $iterm disconnect
        $iterm connect $raw_net
        foreach inst [dict get $mux_record raw_repeaters] {
            set out_net [[output_pin $inst] getNet]
            if {[llength [loads_of $out_net]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out_net
            }
        }
    }
    set raw_loads [lmap iterm [$raw_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set port_buffer [[lindex $raw_loads 0] getInst]
    if {[llength $raw_loads] != 1 || ![repeater $port_buffer] || [inverter $port_buffer]} {
        set port_buffer [insert_buffer -net [get_nets [$raw_net getName]] -buffer_cell [lindex $reset_tree_buffers 0] \
            -buffer_name reset_${name}_port -net_name reset_${name}_port]
        set port_buffer [$block findInst [get_full_name $port_buffer]]
    }
    $port_buffer setDoNotTouch 1
    $raw_net setDoNotTouch 1

    set old_nets {}
    foreach inst $chain {
        lappend old_nets [[output_pin $inst] getNet]
        odb::dbInst_destroy $inst
    }
    foreach old $old_nets {
        odb::dbNet_destroy $old
    }
    $mux_input connect $synchronizer_net

    # Buffers and inverters behind the mux and its copies, and the loads by the polarity they take
    set root [[output_pin $mux] getNet]
    set sinks [dict create 0 {} 1 {}]
    set removed {}
    set inverters 0
    set depth 0
    set nets [concat [list [list $root $chain_inverted]] $copies]
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net inverted
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[repeater $inst] && ![$inst isDoNotTouch]} {
                    lappend removed $inst
                    lappend next [list [[output_pin $inst] getNet] [expr {$inverted ^ [inverter $inst]}]]
                    incr inverters [inverter $inst]
                } else {
                    dict lappend sinks $inverted $iterm
                }
            }
        }
        if {[llength $next]} { incr depth }
        set nets $next
    }
    set old_nets [lmap inst $removed {[output_pin $inst] getNet}]
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    foreach old $old_nets {
        odb::dbNet_destroy $old
    }

    # Loads that take the reset inverted hang on a branch of their own, topped by an inverter, whose
    # input joins the other loads
    set loads [dict get $sinks 0]
    set inverted_levels {}
    if {[llength [dict get $sinks 1]]} {
        lassign [build_tree reset_${name}_inverted [dict get $sinks 1] $reset_tree_inverter] top inverted_levels
        lappend loads $top
    }
    # The top buffer stands beside the mux, which then drives no long wire
    lassign [[output_pin $mux] getAvgXY] found mux_x mux_y
    lassign [build_tree reset_$name $loads "" [list $mux_x $mux_y]] top levels
    $top connect $root
    lappend tree_nets $root
    foreach entry $copies {
        odb::dbNet_destroy [lindex $entry 0]
    }

    set registers 0
    set others 0
    dict for {polarity pins} $sinks {
        foreach iterm $pins {
            if {[[[$iterm getInst] getMaster] isSequential]} { incr registers } else { incr others }
        }
    }
    dict set summary $name [dict create synchronizer [$synchronizer getName] mux [$mux getName] raw_port $raw_port \
        port_buffer "[$port_buffer getName] ([[$port_buffer getMaster] getName])" copies [llength $copies] \
        mux_master [[$mux getMaster] getName] mux_pin [pin_name [output_pin $mux]] chain [llength $chain] \
        removed [llength $removed] inverters $inverters depth $depth registers $registers others $others \
        inverted [llength [dict get $sinks 1]] levels $levels inverted_levels $inverted_levels \
        sinks [lmap iterm [concat {*}[dict values $sinks]] {pin_name $iterm}]]
}

# Later repairs leave the trees as they are
foreach cell $tree_cells {
    $cell setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
global_connect
detailed_placement
check_placement -verbose

# Largest span of a level's nets, half the perimeter of their pins' box, in um
proc widest_span {nets} {
    set span 0
    foreach net $nets {
        set box [$net getTermBBox]
        set span [expr {max($span, [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin])}]
    }
    return [ord::dbu_to_microns $span]
}

# Arrival and slew of every point on the reported paths, by path, from the report's JSON form
proc path_points {file} {
    set handle [open $file]
    set paths {}
    set points {}
    set data 0
    set pin ""
    set arrival 0.0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*"source_path": \[} $line]} {
            set data 1
            set points {}
        } elseif {$data && [regexp {^\s*\],?$} $line]} {
            lappend paths $points
            set data 0
        } elseif {$data && [regexp {"pin": "(.*)"} $line -> pin]} {
            set pin [string map {\\ {}} $pin]
        } elseif {$data && [regexp {"arrival": ([-+0-9.e]+)} $line -> arrival]} {
        } elseif {$data && [regexp {"slew": ([-+0-9.e]+)} $line -> slew]} {
            lappend points [list $pin $arrival $slew]
        }
    }
    close $handle
    return $paths
}

# Latest arrival at each load after the mux output, and the slew there, at one corner, in ns
proc tree_figures {mux_pin sink_names corner} {
    set file [file join $::report_dir reset_tree_paths.json]
    set wanted {}
    foreach name $sink_names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set figures {}

    # Register pins end their paths. Other loads are passed on the way to a register, and two of them
    # can share it, so each has a report of its own.
    set reports [list [list -to $sink_names]]
    foreach name $sink_names {
        lappend reports [list -through [list $name]]
    }
    foreach report $reports {
        lassign $report option names
        set names [lmap name $names {
            if {[dict exists $figures [string map {\\ {}} $name]]} continue
            set name
        }]
        if {![llength $names]} continue
        report_checks -through [get_pins $mux_pin] $option [get_pins $names] -scenes $corner -path_delay max \
            -group_path_count [llength $names] -endpoint_path_count 1 -format json -fields slew > $file
        foreach path [path_points $file] {
            set start ""
            foreach point $path {
                lassign $point pin arrival slew
                if {$pin eq [string map {\\ {}} $mux_pin]} { set start $arrival }
                if {$start ne "" && [dict exists $wanted $pin] && ![dict exists $figures $pin]} {
                    dict set figures $pin [list [expr {($arrival - $start) * 1e9}] [expr {$slew * 1e9}]]
                }
            }
        }
    }
    file delete $file
    return $figures
}

estimate_parasitics -placement
set handle [open $report_dir/reset_tree.rpt w]
dict for {name record} $summary {
    dict with record {
        puts $handle "reset $name: synchronizer $synchronizer, test mode mux $mux ($mux_master)"
        if {$copies} {
            puts $handle "  copies of the mux from synthesis: $copies, removed, and their loads moved to this tree"
        }
        puts $handle "  raw reset $raw_port behind its port buffer $port_buffer, which later repairs keep"
        puts $handle "  repair cells removed: $chain ahead of the mux, $removed behind it ($inverters of them inverters), up to $depth in series"
        puts $handle "  loads: $registers register pins and $others other pins, $inverted of them inverted"
        foreach level $inverted_levels {
            lassign $level number count master widest nets
            puts $handle [format "  inverted branch level %d: %4d x %-14s largest fanout %d, span %4.0f um" $number $count \
                $master $widest [widest_span $nets]]
        }
        foreach level $levels {
            lassign $level number count master widest nets
            puts $handle [format "  level %d: %4d x %-14s largest fanout %d, span %4.0f um" $number $count $master $widest \
                [widest_span $nets]]
        }
        foreach corner $corners {
            set figures [tree_figures $mux_pin $sinks $corner]
            if {[dict size $figures] != [llength $sinks]} {
                set missing [lmap pin $sinks { if {[dict exists $figures [string map {\\ {}} $pin]]} continue; set pin }]
                error "reset $name: [llength $missing] loads without a timed path at $corner: $missing"
            }
            set delays {}
            set slews {}
            set latest ""
            dict for {pin value} $figures {
                lassign $value delay slew
                lappend delays $delay
                lappend slews $slew
                if {$latest eq "" || $delay > [tcl::mathfunc::max {*}$delays] - 1e-9} { set latest $pin }
            }
            puts $handle [format "  %-4s insertion after the mux %.3f to %.3f ns (latest at %s), slew at the loads %.3f to %.3f ns" \
                $corner [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $latest \
                [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
        }
    }
}
close $handle

save_stage reset_tree
