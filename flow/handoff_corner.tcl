# Parasitics and timing view of the routed block at one corner

source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set corner $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set scratch_dir $env(HANDOFF_SCRATCH)

read_corner_views $corner
read_db $env(HANDOFF_LAYOUT)/final.odb

# Functional constraints without the input drivers, which the model would otherwise count into every arc
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extraction rules of the corner
# The flow platform has one set of rules, which the flow and sign-off extract with. The kit's minimum,
# nominal and maximum sets come from another model and give about 2.7 times the platform's capacitance on
# this block, so we take only their spread: every value of a table in the platform's rules is scaled by the
# kit's mean maximum-to-nominal ratio for that layer, table and column at the slow corner, and by the
# minimum-to-nominal ratio at the fast one. The typical corner keeps the platform's rules.
proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}
proc is_value_row {line} {
    if {[llength $line] < 3} { return 0 }
    foreach word $line {
        if {![string is double -strict $word]} { return 0 }
    }
    return 1
}

proc corner_factors {nominal_rules corner_rules} {
    set nominal [read_lines $nominal_rules]
    set other [read_lines $corner_rules]
    if {[llength $nominal] != [llength $other]} {
        error "$corner_rules has [llength $other] lines, $nominal_rules [llength $nominal]"
    }
    set table ""
    set ratios {}
    foreach line $nominal line_other $other {
        if {[regexp {^Metal (\d+) (\w+)} $line -> layer kind]} {
            set table "$layer $kind"
            continue
        }
        if {![is_value_row $line]} continue
        if {[lindex $line 0] != [lindex $line_other 0]} {
            error "$corner_rules and $nominal_rules differ in the table rows of Metal $table"
        }
        for {set column 1} {$column < [llength $line]} {incr column} {
            set value [lindex $line $column]
            if {$value == 0} continue
            dict lappend ratios "$table $column" [expr {[lindex $line_other $column] / $value}]
        }
    }
    dict map {key values} $ratios { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

proc write_scaled_rules {rules factors out_file} {
    set table ""
    set scaled {}
    foreach line [read_lines $rules] {
        if {[regexp {^Metal (\d+) (\w+)} $line -> layer kind]} {
            set table "$layer $kind"
        } elseif {[is_value_row $line]} {
            set words [list [lindex $line 0]]
            for {set column 1} {$column < [llength $line]} {incr column} {
                set value [lindex $line $column]
                if {$value != 0 && ![dict exists $factors "$table $column"]} {
                    error "the kit's corner rules have no ratio for Metal $table, column $column"
                }
                if {$value != 0} {
                    set value [format %.6g [expr {$value * [dict get $factors "$table $column"]}]]
                }
                lappend words $value
            }
            set line [join $words " "]
        }
        lappend scaled $line
    }
    set handle [open $out_file w]
    puts -nonewline $handle [join $scaled \n]
    close $handle
}

set platform_rules $env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
set rules $platform_rules
if {$corner ne "typ"} {
    set factors [corner_factors $kit_rules.nom.magic.rules $kit_rules.[dict get {slow max fast min} $corner].magic.rules]
    set rules $scratch_dir/rcx_$corner.rules
    write_scaled_rules $platform_rules $factors $rules
    foreach layer {1 2 3 4 5 6 7} {
        puts [format "rules at $corner: layer %d resistance x%.3f, ground capacitance x%.3f" $layer \
            [dict get $factors "$layer OVER 3"] [dict get $factors "$layer OVER 2"]]
    }
}

# Parasitics
extract_parasitics -ext_model_file $rules -for_timing
write_spef $handoff_dir/cfr_$corner.spef

write_timing_model -library_name cfr_$corner $handoff_dir/cfr_$corner.lib
