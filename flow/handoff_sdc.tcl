# Stand-alone constraints of one mode at one corner: the block's constraints with the port budgets resolved
# against the routed block's clock insertion delays, and the port slacks that they give here

source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set handoff_dir $env(HANDOFF_DIR)
set source_sdc $env(HANDOFF_SDC)

# Routed netlist and its parasitics at this corner
read_corner_views $corner
read_verilog $handoff_dir/cfr.v
link_design cfr
read_spef $handoff_dir/cfr_$corner.spef

# Constraints as sign-off reads them in this mode, with the chip's test controls
set clock_tree_built 1
set env(SIGNOFF_MODE) $mode
read_sdc $source_sdc
dict for {port value} [dict get $mode_cases $mode] {
    set_case_analysis $value [get_ports $port]
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc ns {value} { format %.3f $value }

# Insertion delays
# Each budget variable of the constraints names a clock and the register whose clock arrival is nearest
# the mean. Its late and early arrival, with the derates, is what the budgets count from.
set text [read_text $source_sdc]
set insertion {}
foreach {-> variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $text] {
    set words [set ::$variable]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "$variable gives no reference register for $clock: $words"
    }
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set insertion $variable [list $clock $late $early]
    puts "$mode $corner: $clock insertion [ns $late] ns late, [ns $early] ns early, at [get_full_name $pin]"
}
if {![dict size $insertion]} {
    error "$source_sdc takes no budget from at_mean_arrival"
}

# Port delays as numbers
# OpenROAD's timer, which sign-off times with, counts a -max delay from the reference register's late clock
# arrival and a -min delay from its early one, for inputs and outputs alike, and gives no credit for the
# clock path that the register shares with the other end of the path. An input delay is then the budget
# plus that arrival, and an output delay the budget less it.
proc port_delay_lines {indent command variable side budget objects} {
    lassign [dict get $::insertion $variable] clock late early
    set lines {}
    foreach flag [expr {$side eq "" ? {-max -min} : [list $side]}] {
        set arrival [expr {$flag eq "-max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        lappend lines "$indent$command -clock $clock $flag [ns $value] $objects"
    }
    return $lines
}

# Exceptions written out with the objects that a loop of the constraints found
proc object_words {value} {
    set kinds {Clock get_clocks Instance get_cells Pin get_pins Port get_ports}
    set kind ""
    foreach object $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> object_kind] || ![dict exists $kinds $object_kind]} {
            return [expr {[llength $value] == 1 ? $value : "{$value}"}]
        }
        if {$kind ne "" && $kind ne $object_kind} {
            error "a list of objects holds both $kind and $object_kind"
        }
        set kind $object_kind
    }
    if {$kind eq ""} {
        return "{}"
    }
    set names [lsort [lmap object $value { expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]} }]]
    if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
        return "\[[dict get $kinds $kind] [lindex $names 0]\]"
    }
    if {[llength $names] == 1} {
        return "\[[dict get $kinds $kind] {[lindex $names 0]}\]"
    }
    return "\[[dict get $kinds $kind] {\n    [join $names "\n    "]\n}\]"
}
proc flatten_loop {paragraph} {
    set commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
    set ::flattened {}
    foreach command $commands {
        rename ::$command ::saved_$command
        proc ::$command {args} [format {
            lappend ::flattened [join [list %s {*}[lmap word $args { object_words $word }]] " "]
        } $command]
    }
    set status [catch {uplevel #0 $paragraph} message]
    foreach command $commands {
        rename ::$command {}
        rename ::saved_$command ::$command
    }
    if {$status} {
        error "the loop of the constraints failed: $message"
    }
    # Comments above each command in the loop go with each of its copies
    set notes {}
    set comment {}
    foreach line [split $paragraph \n] {
        set line [string trim $line]
        if {[string match #* $line]} {
            lappend comment $line
        } elseif {[llength $comment] && [lindex [split $line] 0] in $commands} {
            dict set notes [lindex [split $line] 0] $comment
            set comment {}
        } elseif {$line ne ""} {
            set comment {}
        }
    }
    set lines {}
    foreach command $::flattened {
        set name [lindex [split $command] 0]
        if {[dict exists $notes $name]} {
            lappend lines {*}[dict get $notes $name]
        }
        lappend lines $command
    }
    return $lines
}

# Written constraints
# Paragraph by paragraph: the helper's paragraph gives way to the insertion delays, the mode's test
# controls are set as the chip holds them, the clocks are propagated, and a loop is written out.
lassign [dict get $corner_conditions $corner] voltage temperature
set out [list "# Jabuticaba-CFR, [dict get $mode_names $mode] mode, $corner corner ($voltage V, $temperature C)" \
    "# Written by flow/handoff_sdc.tcl from the block's constraints and its routed layout. The port budgets" \
    "# count from the clock arrival at the block's registers at this corner, and are given here from the clock" \
    "# port, so that the file stands alone." ""]
set paragraphs [regsub -all {\n{3,}} [string trim $text] "\n\n"]
set first 1
foreach paragraph [split [string map [list \n\n \x00] $paragraphs] \x00] {
    if {$first} {
        # the source's own title
        set first 0
        if {[string match "#*" $paragraph] && [llength [split $paragraph \n]] == 1} continue
    }
    set lines [split $paragraph \n]
    if {[regexp {at_mean_arrival} $paragraph]} {
        set note [lmap line $lines { if {![string match #* $line]} continue; set line }]
        lappend note "# The arrival is taken at the register nearest the mean, with the derates, at the $corner corner:"
        dict for {variable figures} $insertion {
            lassign $figures clock late early
            lappend note "# $clock [ns $late] ns late and [ns $early] ns early."
        }
        lappend note "# A -max delay counts from the late arrival and a -min delay from the early one. An input delay is" \
            "# the budget plus that arrival, and an output delay the budget less it."
        lappend out {*}$note ""
        continue
    }
    if {[regexp {::env\(SIGNOFF_MODE\)} $paragraph]} {
        lappend out "# Test mode" "# The chip holds these test controls constant in [dict get $mode_names $mode] operation."
        dict for {port value} [dict get $mode_cases $mode] {
            lappend out "set_case_analysis $value \[get_ports $port\]"
        }
        lappend out ""
        continue
    }
    if {[regexp -line {^foreach } $paragraph]} {
        set leading [lmap line $lines { if {[string match "foreach *" $line]} break; set line }]
        lappend out {*}$leading {*}[flatten_loop $paragraph] ""
        continue
    }
    set skip_close 0
    foreach line $lines {
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            set skip_close 1
            continue
        }
        if {$skip_close && $line eq "\}"} {
            set skip_close 0
            continue
        }
        if {$skip_close} {
            set line [string trimleft $line]
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)( -max| -min)? ([-0-9.]+) (.+)$} $line \
                -> indent command variable side budget objects]} {
            if {![dict exists $insertion $variable]} {
                error "$source_sdc: $variable holds no budget clock, in '$line'"
            }
            lappend out {*}[port_delay_lines $indent $command $variable [string trim $side] $budget $objects]
            continue
        }
        lappend out $line
    }
    lappend out ""
}

# Nothing of the helper may be left
set written [join $out \n]
foreach pattern {{^\s*source\M} {at_mean_arrival} {mean_clock_arrival} {::env} {\{\*\}\$}} {
    if {[regexp -line $pattern $written]} {
        error "the written constraints still match '$pattern'"
    }
}
set handle [open $handoff_dir/cfr_${mode}_$corner.sdc w]
puts -nonewline $handle [string trimright $written]\n
close $handle

# Port slacks of the block's own constraints, which the written file must give again
proc port_slack {port side} {
    set slacks [lmap end [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] { $end slack }]
    if {![llength $slacks]} {
        return none
    }
    format %.4f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
}
set handle [open $env(HANDOFF_SLACKS) w]
puts $handle "# port, setup and hold slack in ns: $mode mode at the $corner corner, from $source_sdc"
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    puts $handle "$port [port_slack $port max] [port_slack $port min]"
}
close $handle
