# Timing view of the routed block in one mode at one corner, on the parasitics that sign-off timed it with

source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set corner $env(HANDOFF_CORNER)
set handoff_dir $env(HANDOFF_DIR)
set mode [expr {[info exists env(HANDOFF_MODE)] ? $env(HANDOFF_MODE) : "func"}]
set view [view_name $mode $corner]

read_corner_views $corner
read_db $env(HANDOFF_LAYOUT)/final.odb

# The mode's constraints without the input drivers, which the model would otherwise count into every arc
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

# Parasitics
# The file is the sign-off's own extraction of this corner. Its capacitance scale stands in its C_UNIT line.
set spef $handoff_dir/cfr_$corner.spef
set handle [open $spef]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*DESIGN "cfr"$} $header] || ![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> scale]} {
    error "$spef is not the parasitics of cfr with its capacitance in pF"
}
read_spef $spef
puts [format "parasitics at %s: %s, capacitance scale %s" $corner [file tail $spef] $scale]

# Every driver with a load annotated
# The SRAMs' unused data outputs drive nets without loads, which the extraction leaves out.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "the annotation report of $spef has no counts"
}
set loaded {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue

    # A spare cell's output is on no net at all
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter direction==input]]
            || [llength [get_ports -quiet -of_objects $net -filter direction==output]]} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial} {
    error "$spef leaves [llength $loaded] loaded drivers without parasitics ([join [lrange $loaded 0 4] {, }])\
        and $partial in part"
}
puts "parasitics at $corner: $unannotated drivers without parasitics, none of them with a load"

write_timing_model -library_name $view $handoff_dir/$view.lib
