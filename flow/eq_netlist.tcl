# The placed netlist without the scan outputs, for the equivalence proof against the RTL

source [file join [file dirname [info script]] setup.tcl]
load_stage placed

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(EQ_NETLIST)
