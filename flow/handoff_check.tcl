# Hand-off views against the routed design, with a line on each view

source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set handoff_dir $env(HANDOFF_DIR)
set layout_dir $env(HANDOFF_LAYOUT)
set def_file $layout_dir/final.def
set corners $handoff_corners

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc name_differences {expected found} {
    set differences {}
    set missing [lmap name $expected { if {$name in $found} continue; set name }]
    set extra [lmap name $found { if {$name in $expected} continue; set name }]
    set repeated [expr {[llength $found] - [llength [lsort -unique $found]]}]
    if {[llength $missing]} { lappend differences "lacks [join $missing {, }]" }
    if {[llength $extra]} { lappend differences "adds [join $extra {, }]" }
    if {$repeated} { lappend differences "repeats $repeated names" }
    join $differences "; "
}
proc same_file {copy original} {
    expr {[catch {exec cmp -s $copy $original}] == 0}
}

# Every view is there
set views [list cfr.gds cfr.v cfr.lef cfr_pins.txt]
foreach corner $corners {
    lappend views cfr_$corner.lib cfr_$corner.spef
    foreach mode $handoff_modes {
        lappend views cfr_${mode}_$corner.sdc
        if {$mode ne "func"} {
            lappend views [view_name $mode $corner].lib
        }
    }
}
foreach view $views {
    if {![file exists $handoff_dir/$view] || [file size $handoff_dir/$view] == 0} {
        fail "$view is missing or empty"
        puts "handoff check: $failures failures in $handoff_dir"
        exit 1
    }
}

# Die and pins of the routed DEF
set handle [open $def_file]
set def_pins {}
set in_pins 0
while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set def_width [expr {($x1 - $x0) / 1000.0}]
        set def_height [expr {($y1 - $y0) / 1000.0}]
    } elseif {[regexp {^PINS (\d+)} $line -> def_pin_count]} {
        set in_pins 1
    } elseif {$in_pins && [regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s+- (\S+) \+ NET} $line -> name]} {
        lappend def_pins [string map {\\ {}} $name]
    }
}
close $handle
if {![info exists def_width] || ![info exists def_pin_count]} {
    fail "no die area or pin list in $def_file"
    exit 1
}
if {[llength $def_pins] != $def_pin_count} {
    fail "$def_file announces $def_pin_count pins and lists [llength $def_pins]"
}

# Abstract
read_lef $tech_lef
read_lef $handoff_dir/cfr.lef
set master [[ord::get_db] findMaster cfr]
if {$master eq "NULL"} {
    fail "cfr.lef holds no macro cfr"
    exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $def_width) > 0.0005 || abs($height - $def_height) > 0.0005} {
    fail "cfr.lef is $width x $height um, the die $def_width x $def_height um"
}
set lef_pins {}
set signal_pins {}
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
set differences [name_differences $def_pins $lef_pins]
if {$differences ne ""} {
    fail "cfr.lef pins: $differences"
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts [format "cfr.lef: block cfr %.1f x %.1f um, %d pins (%d signal), obstructions on %s" \
    $width $height [llength $lef_pins] [llength $signal_pins] [join $obstructed ", "]]

# Timing views, each read by the timer
# Each view must carry its own corner's voltage and temperature.
foreach mode $handoff_modes {
    foreach corner $corners {
        set view [view_name $mode $corner]
        set lib_file $handoff_dir/$view.lib
        if {[catch {read_liberty $lib_file} message]} {
            fail "$view.lib cannot be read: $message"
            continue
        }
        set cell [get_lib_cells -quiet $view/cfr]
        if {![llength $cell]} {
            fail "$view.lib has no cell cfr in a library $view"
            continue
        }
        set lib_pins [lmap pin [get_lib_pins -quiet $view/cfr/*] { if {[$pin is_bus]} continue; get_name $pin }]
        set differences [name_differences $signal_pins $lib_pins]
        if {$differences ne ""} {
            fail "$view.lib pins: $differences"
        }
        set text [read_text $lib_file]
        if {![regexp {nom_voltage : ([-0-9.]+)} $text -> voltage] || ![regexp {nom_temperature : ([-0-9.]+)} $text -> temperature]} {
            fail "$view.lib states no voltage or temperature"
            continue
        }
        lassign [dict get $corner_conditions $corner] want_voltage want_temperature
        if {$voltage != $want_voltage || $temperature != $want_temperature} {
            fail "$view.lib is at $voltage V $temperature C, the $corner corner at $want_voltage V $want_temperature C"
        }
        set arcs {}
        foreach kind {setup_rising hold_rising rising_edge} {
            lappend arcs [regexp -all "timing_type : $kind\\M" $text]
        }
        puts [format "%s.lib: cell cfr, %d pins, %.2f V %g C, %d setup, %d hold and %d clock-to-output arcs" \
            $view [llength $lib_pins] $voltage $temperature {*}$arcs]
    }
}

# Parasitics
# They are the sign-off's, which scales the capacitance of one extraction by corner in each file's C_UNIT,
# so the slow corner's wires hold the most capacitance and the fast corner's the least.
set capacitances {}
foreach corner $corners {
    set text [read_text $handoff_dir/cfr_$corner.spef]
    set nets [regexp -all -line {^\*D_NET } $text]
    if {![regexp -line {^\*DESIGN "cfr"} $text] || !$nets} {
        fail "cfr_$corner.spef is not the parasitics of cfr"
        continue
    }
    if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $text -> scale]} {
        fail "cfr_$corner.spef gives capacitance in a unit other than pF"
        continue
    }
    set total 0.0
    foreach {-> capacitance} [regexp -all -inline -line {^\*D_NET \S+ ([0-9.eE+-]+)} $text] {
        set total [expr {$total + $capacitance}]
    }
    set total [expr {$total * $scale}]
    puts [format "cfr_%s.spef: design cfr, %d nets, %.1f pF in all, capacitance unit %s pF" $corner $nets $total $scale]
    dict set capacitances $corner $total
}

# Each file as the sign-off run of the layout wrote it
set record {}
foreach line [split [string trim [read_text $env(HANDOFF_RECORD)]] \n] {
    if {[llength $line] == 3 && [lindex $line 0] in $corners} {
        dict set record [lindex $line 0] [lrange $line 1 2]
    }
}
foreach corner $corners {
    if {![dict exists $record $corner]} {
        fail "the record of the sign-off run names no parasitics of the $corner corner"
        continue
    }
    lassign [dict get $record $corner] hash source
    if {[lindex [exec sha256sum $handoff_dir/cfr_$corner.spef] 0] ne $hash} {
        fail "cfr_$corner.spef is not the sign-off's $source"
    }
}
foreach {larger smaller} {slow typ typ fast} {
    if {[dict exists $capacitances $larger] && [dict exists $capacitances $smaller]
            && [dict get $capacitances $larger] <= [dict get $capacitances $smaller]} {
        fail [format "cfr_%s.spef holds %.1f pF, no more than cfr_%s.spef" $larger [dict get $capacitances $larger] $smaller]
    }
}

# Copies of the layout and the netlist
if {![same_file $handoff_dir/cfr.gds $layout_dir/final.gds]} {
    fail "cfr.gds differs from $layout_dir/final.gds"
}
puts [format "cfr.gds: %.1f MB, the routed stream" [expr {[file size $handoff_dir/cfr.gds] / 1e6}]]

if {![same_file $handoff_dir/cfr.v $layout_dir/final.v]} {
    fail "cfr.v differs from $layout_dir/final.v"
}
set text [read_text $handoff_dir/cfr.v]
set modules [regexp -all -inline -line {^module (\S+)} $text]
set instances [regexp -all -line {^\s*(sg13g2_|RM_IHPSG13_)\w+\s+\S+\s*\(} $text]
if {[lindex $modules 1] ne "cfr"} {
    fail "cfr.v holds no module cfr"
}
puts [format "cfr.v: module %s, %d instances of cells and SRAMs with the fill, the routed netlist" [lindex $modules 1] $instances]

# Constraints, one file for each mode and corner, with the block's clocks
proc clocks_of {text} {
    lmap {-> period name} [regexp -all -inline -line {^create_clock -name \S+ -period (\S+) \[get_ports (\S+)\]} $text] {
        string cat $name " " $period " ns"
    }
}
# The functional constraints are the revision's own where it names them (HANDOFF_SDC_FUNC)
set block_sdc [dict create func constraints/cfr_func.sdc shift constraints/cfr_shift.sdc]
if {[info exists env(HANDOFF_SDC_FUNC)]} {
    dict set block_sdc func $env(HANDOFF_SDC_FUNC)
}
foreach mode $handoff_modes {
    set block_clocks [clocks_of [read_text [dict get $block_sdc $mode]]]
    foreach corner $corners {
        set name cfr_${mode}_$corner.sdc
        set text [read_text $handoff_dir/$name]
        set title [lindex [split $text \n] 0]
        set mode_word [dict get $mode_names $mode]
        if {![string match "# Jabuticaba-CFR, $mode_word mode, $corner corner *" $title]} {
            fail "$name is titled '$title', not the $mode_word mode at the $corner corner"
        }
        if {[clocks_of $text] ne $block_clocks} {
            fail "$name has the clocks [join [clocks_of $text] {, }], [dict get $block_sdc $mode] [join $block_clocks {, }]"
        }
        if {[regexp -line {^\s*source\M} $text]} {
            fail "$name sources a file"
        }
    }
    puts "cfr_${mode}_*.sdc: [join $corners {, }], clocks [join $block_clocks {, }]"
}

# Pin order
set order {}
set edges {}
set edge_length [dict create north $width south $width east $height west $height]
foreach line [split [string trim [read_text $handoff_dir/cfr_pins.txt]] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] != 4 || ![dict exists $edge_length [lindex $line 1]] || ![string is double [lindex $line 2]]} {
        fail "cfr_pins.txt: unread line '$line'"
        continue
    }
    lassign $line name edge position layer
    if {$position < 0 || $position > [dict get $edge_length $edge]} {
        fail "cfr_pins.txt: $name at $position um lies beyond the $edge edge"
    }
    lappend order $name
    dict lappend edges $edge $layer
}
set differences [name_differences $signal_pins $order]
if {$differences ne ""} {
    fail "cfr_pins.txt pins: $differences"
}
set counts [lmap edge {north east south west} {
    if {![dict exists $edges $edge]} continue
    format "%s %d on %s" $edge [llength [dict get $edges $edge]] [join [lsort -unique [dict get $edges $edge]] /]
}]
puts "cfr_pins.txt: [llength $order] signal pins, [join $counts {, }]"

if {$failures} {
    puts "handoff check: $failures failures in $handoff_dir"
    exit 1
}
puts "handoff check: passed, [llength $views] views in $handoff_dir"
