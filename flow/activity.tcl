# Workload toggle rates of release 2.0's stages, which the timer carries on through the logic

# Annotates the register and SRAM outputs and the input ports that the list names and the database has, and
# returns the counts found and missing
proc read_activity {file} {
    set ::activity_period [get_property [get_clocks $::activity_clock] period]
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found 0
    set missing 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line kind name pin rate duty
        set density [expr {$rate * 1e-9}]
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || $name in $clock_ports} continue
            set_power_activity -input_ports [get_ports [list $name]] -density $density -duty $duty
            incr found
            continue
        }
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            incr missing
            continue
        }
        set_power_activity -pins [sta::db_to_sta_pin $iterm] -density $density -duty $duty
        incr found
    }
    close $handle
    return [list $found $missing]
}

# Toggles per cycle of the core clock on a net, from its driver's activity, or -1 for a net without a driver
# cell. The workload runs without cell delays, so a data net changes at most once a cycle there, while the
# timer's propagation adds up the changes of every input. Its figure is capped at one.
proc net_toggles {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set rate [lindex [get_property [sta::db_to_sta_pin $iterm] activity] 0]
        return [expr {min(1.0, $rate * $::activity_period * 1e-9)}]
    }
    return -1
}
