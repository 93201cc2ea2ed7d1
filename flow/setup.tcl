# Libraries, technology and the stage database procedures shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $env(FLOW_BUILD)
source $flow_dir/views.tcl

# Technology, cells and SRAMs
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Slow corner, which the layout is built for. Stages from the clock tree on set corners to slow and
# fast before they source this file, so that hold is repaired at the fast corner too.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Layer and via values of the kit's flow platform, for the wire estimates
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
}

# Timing at the slow corner with the functional constraints
proc read_timing {} {
    read_sdc $::env(SDC_FUNC)
    set_wire_values
}

# Worst and total negative slack, setup and hold, at each corner, in ns
proc timing_summary {} {
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_corner $corner]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $check] * 1e9}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]
        }
        lappend lines [format "%-5s setup WNS %7.3f  TNS %9.3f   hold WNS %7.3f  TNS %9.3f" $corner {*}$figures]
    }
    return [join $lines \n]
}

# SRAM clock pins that a clock reaches
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[llength [get_property [get_pins $name] clocks]]} { lappend pins $name }
        }
    }
    return $pins
}

# Latest clock arrival at the slow corner: earliest, mean and latest over the scan flops of each clock
# and over the SRAM clock pins
proc clock_arrivals {sram_pins} {
    set figures {}
    foreach clock {clk ring_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] findMTerm SCD] eq "NULL"} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        dict set figures $clock $arrivals
    }
    dict set figures sram [lmap name $sram_pins {get_property [get_pins $name] arrival_max_rise}]
    dict for {name arrivals} $figures {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set figures $name [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
    return $figures
}

proc clock_summary {figures} {
    set lines {}
    foreach name {clk ring_clk sram} {
        lassign [dict get $figures $name] earliest mean latest
        lappend lines [format "%-9s latency %.3f to %.3f ns, mean %.3f, spread %.3f" $name $earliest $latest $mean [expr {$latest - $earliest}]]
    }
    set lead [expr {[lindex [dict get $figures clk] 1] - [lindex [dict get $figures sram] 1]}]
    lappend lines [format "SRAM branch lead over the mean of the clk registers %.3f ns" $lead]
    return [join $lines \n]
}

# Standard cells in the design
proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { incr count }
    }
    return $count
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
