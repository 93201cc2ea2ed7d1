# Verilog netlist of a stage's layout, for the scan shift and X simulations

source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $env(NETLIST_DEF)
write_verilog $env(NETLIST_OUT)
