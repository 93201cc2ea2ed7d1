# Worst paths of the routed block in functional mode at one corner, timed as the sign-off times it

source [file join [file dirname [file normalize [info script]]] views.tcl]

set corner $env(PATHS_CORNER)
set netlist $env(PATHS_NETLIST)
set signoff_dir $env(PATHS_SIGNOFF)
set sdc_files $env(PATHS_SDC)
set report $env(PATHS_REPORT)

# Setup at the slow corner, hold at the fast one
switch $corner {
    slow {
        set side max
        set check setup
        set count 10
        set libs $slow_libs
        set corner_name slow_1p08V_125C
    }
    fast {
        set side min
        set check hold
        set count 5
        set libs $fast_libs
        set corner_name fast_1p32V_m40C
    }
    default {
        error "PATHS_CORNER is slow or fast, not $corner"
    }
}

set spef $signoff_dir/parasitics/$corner_name.spef
set signoff_report $signoff_dir/report.json
foreach file [concat $tech_lef $cell_lefs $libs [list $netlist $spef $signoff_report] $sdc_files] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# Design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design cfr
set_cmd_units -time ns

# Parasitics and constraints
# The SDC puts the port delays at the mean clock arrival, which needs the parasitics, and from then on the
# timer keeps each net's reduced model. So the SPEF is read before the SDC and again after it.
read_spef $spef
# The SDC holds test_mode low only under the sign-off's mode variable
set env(SIGNOFF_MODE) func
set clock_tree_built 1
foreach file $sdc_files {
    source $file
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Every driver with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> bare_count bare_text partial_count]} {
    error "cannot read the parasitic annotation report"
}
if {$partial_count} {
    error "$partial_count drivers are partly without parasitics in $spef"
}
set bare [lmap name [split [string trim $bare_text] \n] { string map {\\ {}} [string trim $name] }]
if {[llength $bare] != $bare_count} {
    error "the annotation report lists [llength $bare] of $bare_count unannotated drivers"
}
foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "unannotated driver $name is not in the netlist"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net pin_iterator]
    set pin_count 0
    while {[$pins has_next]} {
        $pins next
        incr pin_count
    }
    $pins finish
    if {$pin_count > 1} {
        error "driver $name has a load but no parasitics in $spef"
    }
}

# Worst slack, the sign-off's own to a picosecond
set worst [worst_slack -$side]
package require json
set handle [open $signoff_report]
set figures [dict get [json::json2dict [read $handle]] figures]
close $handle
set figure ${check}_slack_func_${corner_name}_ns
if {![dict exists $figures $figure]} {
    error "$signoff_report has no figure $figure"
}
set signoff_worst [dict get $figures $figure]
set difference [expr {1000 * ($worst - $signoff_worst)}]
if {abs($difference) < 0.0005} {
    set difference 0.0
}
if {abs($difference) > 1.0} {
    error [format "worst %s slack %.6f ns, the sign-off's %.6f ns, %.3f ps apart" $check $worst $signoff_worst $difference]
}

# Paths, one per endpoint
set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
    0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    error "the timer found [llength $ends] $check paths, fewer than $count"
}
set rows {}
foreach end $ends {
    set points [lmap point [get_property $end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    set start_pin [lindex $points 0 0]

    # The pin ahead of the start point in the path's own list is the launching clock pin
    set path_pins [lreverse [[$end path] pins]]
    set at [lsearch -exact $path_pins $start_pin]
    set clock_pin [expr {$at > 0 ? [lindex $path_pins $at-1] : ""}]

    if {[$end is_output_delay]} {
        set kind output
    } elseif {[$end is_path_delay]} {
        set kind ${side}_delay
    } elseif {[$end is_gated_clock]} {
        set kind gating
    } else {
        set kind [$end check_role]
    }
    set capture ""
    if {[$end target_clk] ne "NULL" && ![$end is_path_delay]} {
        set capture [expr {[$end target_clk_delay] * 1e9}]
    }
    lappend rows [dict create slack [expr {[$end slack] * 1e9}] kind $kind points $points clock_pin $clock_pin \
        capture $capture]
}

# Launch clock arrival at the clock pin, on the edge that the cell's clock arc starts from. An SRAM's read
# ends after the falling edge, so the latest arrival ahead of the output would be the wrong one.
proc launch_arrival {clock_pin start_pin side start_arrival} {
    set vertex [lindex [$clock_pin vertices] 0]
    set edges {}
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
        set arc_set [$arcs next]
        if {[$arc_set to_pin] ne $start_pin} continue
        foreach arc [$arc_set timing_arcs] {
            lappend edges [$arc from_edge_name]
        }
    }
    $arcs finish
    set found ""
    foreach edge [lsort -unique $edges] {
        set iterator [$vertex path_iterator $edge $side]
        while {[$iterator has_next]} {
            set arrival [expr {[[$iterator next] arrival] * 1e9}]
            if {$arrival <= $start_arrival && ($found eq "" || $arrival > $found)} {
                set found $arrival
            }
        }
        $iterator finish
    }
    if {$found eq ""} {
        error "no launch arrival at [get_full_name $clock_pin]"
    }
    return $found
}

# Depth, and the data delay split into cell arcs and nets
set table {}
foreach row $rows {
    dict with row {}
    lassign [lindex $points 0] start_pin start_arrival
    set cell 0.0
    set wire 0.0
    set depth 0
    set launch ""
    set launch_latency ""
    set begin $start_arrival
    if {$clock_pin ne ""} {
        set launch_latency [launch_arrival $clock_pin $start_pin $side $start_arrival]
        set launch [expr {$start_arrival - $launch_latency}]
        set cell $launch
        set begin $launch_latency
    }
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $arrival - $previous}]
            incr depth
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    set data [expr {$previous - $begin}]
    set skew ""
    if {$capture ne "" && $launch_latency ne ""} {
        set skew [expr {$capture - $launch_latency}]
    }
    lappend table [list $slack $kind $depth $data $launch [expr {100 * $cell / $data}] [expr {100 * $wire / $data}] \
        $skew [get_full_name $start_pin] [get_full_name [lindex $points end 0]]]
}

# Report
set start_width [tcl::mathfunc::max 5 {*}[lmap line $table { string length [lindex $line 8] }]]
set handle [open $report w]
puts $handle "Worst $check paths of cfr in functional mode at the $corner corner, one per endpoint"
puts $handle "netlist     $netlist"
puts $handle "parasitics  $spef ($bare_count drivers without parasitics, none of them with a load)"
puts $handle "constraints [join $sdc_files {, }]"
puts $handle [format "worst %s slack %.6f ns, the sign-off's %.6f ns (%.3f ps apart)" $check $worst $signoff_worst \
    $difference]
puts $handle ""
puts $handle "Times in ns. Data is the delay from the launching clock pin, or from an input port, to the end. Launch is"
puts $handle "its first arc (clock to output), and skew is the capture clock's latency less the launch clock's."
puts $handle ""
puts $handle [format "%4s %8s %-10s %5s %7s %7s %6s %6s %7s  %-*s  %s" rank slack check depth data launch cell% wire% \
    skew $start_width start end]
set rank 0
foreach line $table {
    lassign $line slack kind depth data launch cell wire skew start end
    set launch [if {$launch eq ""} { string cat - } else { format %.3f $launch }]
    set skew [if {$skew eq ""} { string cat - } else { format %.3f $skew }]
    puts $handle [format "%4d %8.4f %-10s %5d %7.3f %7s %6.1f %6.1f %7s  %-*s  %s" [incr rank] $slack $kind $depth $data \
        $launch $cell $wire $skew $start_width $start $end]
}
puts $handle ""
puts $handle "Worst path"
close $handle

set worst_end [sta::find_pin [lindex $table 0 9]]
if {$worst_end eq "NULL" || $worst_end eq ""} {
    set worst_end [get_ports [lindex $table 0 9]]
}
report_checks -path_delay $side -to $worst_end -format full_clock_expanded -fields {cap slew fanout} -digits 4 >> $report
puts [format "%s: worst %s slack %.6f ns at the %s corner, the sign-off's %.6f ns, %d paths" [file tail $report] $check \
    $worst $corner $signoff_worst $rank]
