# Port timing of the timing view of one mode at one corner against the sign-off's timing of the routed block
# in that mode with the same parasitics

package require json
source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set corner $env(HANDOFF_CORNER)
set mode [expr {[info exists env(HANDOFF_MODE)] ? $env(HANDOFF_MODE) : "func"}]
set handoff_dir $env(HANDOFF_DIR)
set signoff_dir $env(HANDOFF_SIGNOFF)
set scratch_dir $env(HANDOFF_SCRATCH)
set signoff_corner [dict get $signoff_corners $corner]
set view [view_name $mode $corner].lib
# Largest difference of a worst port slack to the sign-off's, in ns
set tolerance 0.005

set failures 0
proc fail {text} {
    puts "FAIL $::view $text"
    incr ::failures
}
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Figures: input setup, input hold, output setup and output hold, each the worst slack over the ports and
# the port that has it
set kinds {input_setup input_hold output_setup output_hold}
proc note_slack {figures kind slack port} {
    upvar $figures worst
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $port]
    }
}

# Constraints as commands
set sdc_file $handoff_dir/cfr_${mode}_$corner.sdc
set commands {}
set command ""
foreach line [split [read_text $sdc_file] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim $command]
    if {$command ne "" && ![string match #* $command]} {
        lappend commands $command
    }
    set command ""
}
set kept {set create_clock set_clock_uncertainty set_timing_derate set_propagated_clock set_driving_cell set_load
    set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path}

# Ports that no clock budget times, only a bound, are left out on both sides. The functional mode bounds
# the resets and test controls, and the shift mode times every port against the tester's clocks.
set bounded {}
foreach command $commands {
    if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $command -> names]} {
        lappend bounded {*}$names
    }
}
if {$mode eq "func" && ![llength $bounded]} {
    fail "[file tail $sdc_file] bounds no port by set_max_delay"
}
if {$mode ne "func" && [llength $bounded]} {
    fail "[file tail $sdc_file] bounds [join $bounded {, }], which the $mode mode leaves to its clocks"
}

# Sign-off
# Its timing of each mode and corner holds the ports and, for each end of a path, the worst slack with the
# start of that path.
set table $signoff_dir/timing/$mode/$signoff_corner/sta.tsv
if {![file exists $table]} {
    fail "$table is missing"
    exit 1
}
set lines [split [read_text $table] \n]
set directions {}
foreach line $lines {
    if {[string match "port\t*" $line]} {
        dict set directions {*}[lrange [split $line \t] 1 2]
    }
}
set signoff {}
set signoff_outputs {}
set signoff_inputs {}
foreach line $lines {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        fail "unread line of $table: $line"
        continue
    }
    lassign $fields -> -> type -> slack end start
    switch $type {
        "output setup" {
            note_slack signoff output_setup $slack $end
            dict set signoff_outputs $end setup $slack
        }
        "output hold" {
            note_slack signoff output_hold $slack $end
            dict set signoff_outputs $end hold $slack
        }
        setup - hold - recovery - removal {
            # A reset that reaches the register clears directly, as in shift, is checked for recovery and
            # removal, which the view gives as the setup and hold of its input.
            set check [dict get {setup setup hold hold recovery setup removal hold} $type]
            if {[dict exists $directions $start] && [dict get $directions $start] eq "input" && $start ni $bounded} {
                note_slack signoff input_$check $slack $start
                if {![dict exists $signoff_inputs $start $check] || $slack < [dict get $signoff_inputs $start $check]} {
                    dict set signoff_inputs $start $check $slack
                }
            }
        }
    }
}
foreach kind $kinds {
    if {![dict exists $signoff $kind]} {
        fail "$table gives no [string map {_ { }} $kind] slack"
    }
}

# The table's worst outputs are those of the run's report
set report [json::json2dict [read_text $signoff_dir/report.json]]
foreach kind {output_setup output_hold} {
    set item_name $kind/$mode/$signoff_corner
    set items [lmap item [dict get $report checks slack items] {
        if {[dict get $item name] ne $item_name} continue
        dict get $item text
    }]
    if {[llength $items] != 1 || ![regexp {^([-0-9.eE+]+) ns} [lindex $items 0] -> reported]} {
        fail "the sign-off's report has no item $item_name"
        continue
    }
    if {[dict exists $signoff $kind] && abs($reported - [lindex [dict get $signoff $kind] 0]) > 0.0005} {
        fail "$table gives $kind [lindex [dict get $signoff $kind] 0] ns, the report $reported ns"
    }
}

# Timing view
# The view stands for the block in a wrapper with the block's ports, with the kit's cells at this corner for
# the input drivers.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $handoff_dir/cfr.lef
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $handoff_dir/$view

set text [read_text $handoff_dir/cfr.v]
set ports [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $text]
set declarations {}
set connections {}
set names {}
foreach {-> direction range name} $ports {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
    lappend names $name
}
if {![llength $names]} {
    fail "cfr.v declares no ports"
    exit 1
}
set wrapper $scratch_dir/cfr_chip_[string range [view_name $mode $corner] 4 end].v
set handle [open $wrapper w]
puts $handle "module cfr_chip ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  cfr u_cfr ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design cfr_chip

# Constraints of the mode at this corner, as the chip team gets them. Only their commands on
# clocks and ports apply to the view: the exceptions inside the block name its registers. The derates apply
# as well, because the view's arcs are written without them.
set read_count 0
foreach command $commands {
    if {![regexp {^(\w+)} $command -> first] || $first ni $kept || [regexp {get_cells|get_pins} $command]} continue
    uplevel #0 $command
    incr read_count
}

# Worst slack through each port of the view
proc port_slack {port side} {
    set slacks [lmap end [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] { $end slack }]
    if {![llength $slacks]} {
        return none
    }
    expr {[tcl::mathfunc::min {*}$slacks] * 1e9}
}
set viewed {}
set view_slacks {}
set untimed {}
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $bounded} continue
    set direction [get_property [get_ports $port] direction]
    foreach check {setup hold} side {max min} {
        set slack [port_slack $port $side]
        if {$slack eq "none"} {
            lappend untimed "$port $check"
            continue
        }
        note_slack viewed ${direction}_$check $slack $port
        dict set view_slacks $port $check $slack
    }
}

# Worst figures against the sign-off's
puts [format "%s: %d constraints of %s on clocks and ports" $view $read_count [file tail $sdc_file]]
foreach kind $kinds {
    set what [string map {_ { }} $kind]
    if {![dict exists $viewed $kind] || ![dict exists $signoff $kind]} {
        fail "no $what slack in the view or the sign-off"
        continue
    }
    lassign [dict get $viewed $kind] view_slack view_port
    lassign [dict get $signoff $kind] signoff_slack signoff_port
    set difference [expr {$view_slack - $signoff_slack}]
    puts [format "%s %s: %.4f ns at %s, sign-off %.4f ns at %s, %+.1f ps" $view $what $view_slack $view_port \
        $signoff_slack $signoff_port [expr {$difference * 1000}]]
    if {abs($difference) > $tolerance} {
        fail [format "%s slack %.4f ns at %s, the sign-off's %.4f ns at %s, %.1f ps apart (at most %.1f)" \
            $what $view_slack $view_port $signoff_slack $signoff_port [expr {abs($difference) * 1000}] \
            [expr {$tolerance * 1000}]]
    }
}

# Every output against the sign-off, which gives each output's own slacks
set largest {0.0 none}
foreach port [dict keys $signoff_outputs] {
    foreach check {setup hold} {
        if {![dict exists $signoff_outputs $port $check] || ![dict exists $view_slacks $port $check]} {
            fail "output $port has no $check slack in the view or the sign-off"
            continue
        }
        set difference [expr {abs([dict get $view_slacks $port $check] - [dict get $signoff_outputs $port $check])}]
        if {$difference > [lindex $largest 0]} {
            set largest [list $difference "$port $check"]
        }
    }
}
puts [format "%s: %d outputs, largest difference to the sign-off %.1f ps (%s)" $view [dict size $signoff_outputs] \
    [expr {[lindex $largest 0] * 1000}] [lindex $largest 1]]
if {[lindex $largest 0] > $tolerance} {
    fail [format "output %s slack differs from the sign-off's by %.1f ps" [lindex $largest 1] [expr {[lindex $largest 0] * 1000}]]
}
# Every input check that the sign-off times, shift mode only
# The table holds an input's path only where it is the worst at its end, so its figure bounds the input's
# slack from above. The view must time each such check, and no more than the tolerance above that figure.
# This catches a functional view put in place of a shift view, which passes the worst figures and every
# output but leaves the resets' hold untimed. The functional views keep their earlier comparison.
if {$mode ne "func"} {
    set largest {0.0 none}
    set compared 0
    foreach port [lsort [dict keys $signoff_inputs]] {
        dict for {check slack} [dict get $signoff_inputs $port] {
            incr compared
            if {![dict exists $view_slacks $port $check]} {
                fail [format "input %s has no %s slack in the view, the sign-off times it at %.4f ns" $port $check $slack]
                continue
            }
            set excess [expr {[dict get $view_slacks $port $check] - $slack}]
            if {$excess > [lindex $largest 0]} {
                set largest [list $excess "$port $check"]
            }
        }
    }
    puts [format "%s: %d input checks of %d inputs in the sign-off, largest excess of the view over it %.1f ps (%s)" \
        $view $compared [dict size $signoff_inputs] [expr {[lindex $largest 0] * 1000}] [lindex $largest 1]]
    if {[lindex $largest 0] > $tolerance} {
        fail [format "input %s slack exceeds the sign-off's by %.1f ps" [lindex $largest 1] [expr {[lindex $largest 0] * 1000}]]
    }
}
set bounded_text [expr {[llength $bounded] ? [join $bounded {, }] : "none"}]
puts "$view: left out as bounded alone $bounded_text; untimed in the view [join $untimed {, }]"
if {$failures} {
    puts "timing check: $failures failures in $view"
    exit 1
}
