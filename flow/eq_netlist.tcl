# The placed netlist without the scan outputs, for the equivalence proof against the RTL. Release 1.2, which
# has no placement of its own, gives its routed netlist.

source [file join [file dirname [info script]] setup.tcl]
if {[info exists env(EQ_STAGE)]} {
    load_stage $env(EQ_STAGE)
} else {
    load_stage placed
}

# A routed layout keeps its port nets out of repairs, which also bars taking their ports away
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(EQ_NETLIST)
