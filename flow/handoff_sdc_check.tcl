# Written constraints of one mode and corner on the hand-off netlist and parasitics: they stand alone,
# constrain every port, match every name, and give the port slacks of the block's own constraints

source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)
set sdc_name cfr_${mode}_$corner.sdc
# Largest slack difference to the block's own constraints, in ns
set tolerance 0.003

set failures 0
proc fail {text} {
    puts "FAIL $::sdc_name $text"
    incr ::failures
}
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# The file alone
set text [read_text $handoff_dir/$sdc_name]
foreach {pattern what} {
    {^\s*source\M} {sources a file}
    {/opt/|\$env|::env} {reads the environment or an installation}
    {at_mean_arrival|mean_clock_arrival|-reference_pin} {counts from a register}
} {
    if {[regexp -line $pattern $text]} {
        fail $what
    }
}
lassign [dict get $corner_conditions $corner] voltage temperature
if {![regexp -line "^# .* $corner corner \\($voltage V, $temperature C\\)$" [lindex [split $text \n] 0]]} {
    fail "does not name the $corner corner ($voltage V, $temperature C) in its first line"
}

read_corner_views $corner
read_verilog $handoff_dir/cfr.v
link_design cfr
read_spef $handoff_dir/cfr_$corner.spef

# Each name must match, and each constraint notes the ports it sets
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set commands {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load
    set_input_delay set_output_delay set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path}
set port_settings {}
proc check_names {finder arguments} {
    if {[llength $arguments] != 1 || [string match -* [lindex $arguments 0]]} return
    foreach name [lindex $arguments 0] {
        if {![llength [::checked_$finder -quiet $name]]} {
            fail "$finder $name matches nothing"
        }
    }
}
proc note_command {command arguments} {
    set side ""
    foreach argument $arguments {
        if {$argument eq ""} {
            fail "$command has an empty argument"
        }
        if {$argument in {-max -min}} {
            set side [string range $argument 1 end]
        }
    }
    set ports [lmap object [lindex $arguments end] {
        if {![string match *_p_Port $object]} continue
        get_full_name $object
    }]
    foreach port $ports {
        switch $command {
            create_clock { dict set ::port_settings $port clock 1 }
            set_case_analysis { dict set ::port_settings $port case [lindex $arguments 0] }
            set_input_delay - set_output_delay {
                foreach flag [expr {$side eq "" ? {max min} : $side}] {
                    dict set ::port_settings $port $command $flag 1
                }
            }
        }
    }
}
foreach command [concat $finders $commands] {
    rename ::$command ::checked_$command
    set note [expr {$command in $finders ? "check_names" : "note_command"}]
    # The timer reads the calling command's text as a list, so the call is built as one.
    proc ::$command {args} "$note $command \$args; uplevel 1 \[linsert \$args 0 ::checked_$command\]"
}
read_sdc $handoff_dir/$sdc_name
foreach command [concat $finders $commands] {
    rename ::$command {}
    rename ::checked_$command ::$command
}

# Every port constrained
set counts {clock 0 input 0 output 0}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set settings [expr {[dict exists $port_settings $port] ? [dict get $port_settings $port] : {}}]
    set direction [get_property [get_ports $port] direction]
    if {[dict exists $settings clock]} {
        dict incr counts clock
        continue
    }
    set command [dict get {input set_input_delay output set_output_delay} $direction]
    foreach flag {max min} {
        if {![dict exists $settings $command $flag]} {
            fail "$direction $port has no -$flag delay"
        }
    }
    dict incr counts $direction
}

# Test controls held as the chip holds them
set cases {}
dict for {port settings} $port_settings {
    if {[dict exists $settings case]} {
        dict set cases $port [dict get $settings case]
    }
}
if {[lsort -stride 2 $cases] ne [lsort -stride 2 [dict get $mode_cases $mode]]} {
    fail "holds [expr {[dict size $cases] ? $cases : {no port}}] by case analysis, the $mode mode [dict get $mode_cases $mode]"
}

# Port slacks against those of the block's own constraints
proc port_slack {port side} {
    set slacks [lmap end [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] { $end slack }]
    if {![llength $slacks]} {
        return none
    }
    expr {[tcl::mathfunc::min {*}$slacks] * 1e9}
}
set reference {}
foreach line [split [string trim [read_text $env(HANDOFF_SLACKS)]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] != 3} {
        fail "unread line of the reference slacks: $line"
        continue
    }
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
set netlist_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {[lsort [dict keys $reference]] ne $netlist_ports} {
    fail "the reference slacks list [dict size $reference] ports, the netlist [llength $netlist_ports] others"
}
set worst {setup 0.0 hold 0.0}
set compared 0
dict for {port figures} $reference {
    if {$port ni $netlist_ports} continue
    foreach check {setup hold} side {max min} expected $figures {
        set slack [port_slack $port $side]
        if {$expected eq "none" || $slack eq "none"} {
            if {$expected ne $slack} {
                fail "$port $check slack $slack, the block's constraints give $expected"
            }
            continue
        }
        set difference [expr {abs($slack - $expected)}]
        dict set worst $check [expr {max([dict get $worst $check], $difference)}]
        if {$difference > $tolerance} {
            fail [format "%s %s slack %.4f ns, the block's constraints give %.4f" $port $check $slack $expected]
        }
        incr compared
    }
}

puts [format "%s: %d clocks, %d inputs and %d outputs each with -max and -min delays, case analysis on %s" \
    $sdc_name [dict get $counts clock] [dict get $counts input] [dict get $counts output] \
    [join [lmap {port value} $cases { string cat $port = $value }] ", "]]
puts [format "%s: %d port slacks within %.1f ps of the block's constraints, largest difference %.1f ps setup,\
    %.1f ps hold" $sdc_name $compared [expr {$tolerance * 1000}] [expr {[dict get $worst setup] * 1000}] \
    [expr {[dict get $worst hold] * 1000}]]
if {$failures} {
    puts "sdc check: $failures failures in $sdc_name"
    exit 1
}
