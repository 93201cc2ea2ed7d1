# SRAM input drivers of the final revision. The timing repair after the clock tree sizes all cells together
# for slack and area, and on paths into the SRAMs that meet on the placement estimate it leaves one-drive
# cells on the long wires into the channels. Each such driver on a path with little slack is made stronger,
# or gets a buffer where the library has no stronger twin.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/sram_drivers.tcl
load_stage cts
set clock_tree_built 1
read_timing
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# SRAM inputs on signal nets
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        lappend sram_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}

# Setup at the slow corner and hold at both, then the worst path in full
proc report_sram_paths {file} {
    report_checks -to $::sram_pins -path_delay max -scenes slow -group_path_count $::report_path_count \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $file
    foreach corner $::corners {
        report_checks -to $::sram_pins -path_delay min -scenes $corner -group_path_count 3 \
            -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $file
    }
    report_checks -to $::sram_pins -path_delay max -scenes slow -group_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 >> $file
}

# Masters of the same function with more drive, weakest first
proc stronger_masters {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set found {}
    foreach library [$::db getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] -> other strength]} continue
            if {$other ne $family || $strength <= $drive} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            lappend found [list $strength $candidate]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

proc output_slew {pin} {
    expr {[sta::Pin_slew [get_pins $pin] max] * 1e9}
}

estimate_parasitics -placement
set report $report_dir/sram_drivers.rpt
set handle [open $report w]
puts $handle "Before sizing, on the placement estimate\n[timing_summary]\n\nPaths into the SRAM inputs"
close $handle
report_sram_paths $report

# Weak drivers on the paths that lack slack, round by round
set changes {}
set buffered {}
set rounds 0
for {set round 1} {$round <= $sram_driver_rounds} {incr round} {
    estimate_parasitics -placement
    set weak {}
    foreach end [find_timing_paths -to $sram_pins -scenes slow -path_delay max -group_path_count [llength $sram_pins] \
            -endpoint_path_count 1 -slack_max $sram_driver_slack] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            if {[output_slew $pin] <= $sram_driver_slew} continue
            dict set weak [$inst getName] [get_full_name $pin]
        }
    }
    if {![dict size $weak]} break
    incr rounds

    # The weakest stronger twin whose edge meets the aim, else the strongest, else a buffer behind it
    dict for {name pin} $weak {
        set inst [$block findInst $name]
        set before [$inst getMaster]
        set slew [output_slew $pin]
        foreach master [stronger_masters $before] {
            $inst swapMaster $master
            set slew [output_slew $pin]
            if {$slew <= $sram_driver_slew} break
        }
        if {$slew > $sram_driver_slew && [$inst getMaster] eq $before} {
            lassign [[$inst findITerm [lindex [split $pin /] end]] getAvgXY] found x y
            insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell $sram_driver_buffer -buffer_name sram_driver \
                -net_name sram_driver -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            dict set buffered $name 1
        }
        if {![dict exists $changes $name]} {
            dict set changes $name [list [$before getName] $round]
        }
    }
}

# Later repairs keep the new sizes
set resized 0
dict for {name change} $changes {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne [lindex $change 0]} { incr resized }
}
foreach inst [$block getInsts] {
    if {[string match sram_driver* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set handle [open $report a]
puts $handle "\nWeak drivers on paths with less than $sram_driver_slack ns of slack: [dict size $changes] in $rounds rounds,\
    $resized of them made stronger and [dict size $buffered] given a buffer ($sram_driver_buffer)"
dict for {name change} $changes {
    lassign $change master round
    set buffer [expr {[dict exists $buffered $name] ? "and a buffer" : ""}]
    puts $handle [format "  %-50s %-16s -> %-16s round %d %s" $name $master [[[$block findInst $name] getMaster] getName] \
        $round $buffer]
}
puts $handle "\nAfter sizing, on the placement estimate\n[timing_summary]\n\nPaths into the SRAM inputs"
close $handle
report_sram_paths $report

save_stage sram_drivers
