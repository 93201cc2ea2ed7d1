# Synthesis of cfr at the slow corner
# Words: source list, SDC file, output folder

lassign $argv source_list sdc_file out_dir
set_thread_count 8
source flow/views.tcl

# Liberty: standard cells first, since the first file sets the units, then the SRAMs
foreach lib $slow_libs {
    read_liberty $lib
}

# Wires from the technology, not from the library's wire load model
read_lef -tech $tech_lef
foreach lef $cell_lefs {
    read_lef -library $lef
}

# Sources, one a line, relative to the list or else to the project
set list_dir [file dirname $source_list]
set handle [open $source_list]
set sources {}
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line eq ""} continue
    if {[file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle
read_rtl -top cfr {*}$sources

# Registers keep their names and polarity, for the equivalence proof and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Plain flip-flops only, since the layout swaps them for their scan twins; no hold or probe cells
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp}
# The library bars the clock gate with a test enable, which the clock_gate wrapper instantiates on purpose
unset_dont_use sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates of the wrappers stay, also one whose enable turns out constant.
# They are found by their gated clock pin, since the cell names of registers are not known before mapping.
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */GCLK]]

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/cfr.v
write_cell_counts -netlist $out_dir/cfr.v -top cfr $out_dir/cell_counts.txt
