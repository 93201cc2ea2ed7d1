# Tree cells ahead of a clock gate of release 2.0. The tree builder pads the short branches behind gates with
# cells on the free clock, which then switch in every cycle. A cell whose only load is the gate (or the next
# such cell) moves behind the gate, where it switches only while the gate is open. The branch keeps its
# latency, since the same cells stay on the way to the registers.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/clock_gates.tcl
load_stage sram_drivers
set clock_tree_built 1
read_timing
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

estimate_parasitics -placement
set before [clock_arrivals [sram_clock_pins]]
set summary [timing_summary]

set lines {}
set moved 0
set inverting 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue

    # Chain from the gate up to the first net with other loads, nearest the gate last
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {[llength [loads_of $net]] == 1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    if {![llength $chain]} continue

    # The gate's clock keeps its polarity, so the cells that move hold an even number of inverters. Where
    # the chain has an odd number, it stays ahead of the gate up to its first inverter.
    set inverters [lsearch -all -regexp [lmap inst $chain {[$inst getMaster] getName}] {^sg13g2_inv_}]
    if {[llength $inverters] % 2} {
        set first_inverter [lindex $inverters 0]
        set kept [lrange $chain 0 $first_inverter]
        set chain [lrange $chain [expr {$first_inverter + 1}] end]
        set net [[output_of [lindex $kept end]] getNet]
        lappend lines "[$gate getName]: [join [lmap inst $kept {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] {, }]\
            stays ahead for the clock's polarity"
        incr inverting
        if {![llength $chain]} continue
    }
    set names [lmap inst $chain {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]

    # branch -> gate -> first cell ... last cell -> registers
    set branch $net
    set last_net [[output_of [lindex $chain end]] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $branch
    foreach iterm [loads_of $gated] {
        $iterm disconnect
        $iterm connect $last_net
    }
    set first [[lindex $chain 0] findITerm A]
    $first disconnect
    $first connect $gated

    # The moved cells follow the gate
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    foreach inst $chain {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend lines "[$gate getName]: moved behind the gate: [join $names {, }]"
    incr moved
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set handle [open $report_dir/gate_buffers.rpt w]
puts $handle "$moved clock gates had cells of their own moved behind them, and at $inverting an inverter stays ahead for the clock's polarity"
puts $handle [join $lines \n]
puts $handle "\nbefore\n[clock_summary $before]\n$summary"
puts $handle "\nafter\n[clock_summary [clock_arrivals [sram_clock_pins]]]\n[timing_summary]"
close $handle

save_stage gate_buffers
