# Abstract and pin order of the routed block

source [file join [file dirname [file normalize [info script]]] views.tcl]
set handoff_dir $env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $env(HANDOFF_LAYOUT)/final.odb
set block [ord::get_db_block]

# Abstract
# Each layer that the block uses is blocked over the whole die. The chip then routes over the block on
# TopMetal2 alone, where its supply straps run.
write_abstract_lef -bloat_occupied_layers $handoff_dir/cfr.lef

# Pin order
# The supply pins are TopMetal1 stripes over the die, away from its edges, so they are left to the abstract.
proc um {value} { format %.3f [ord::dbu_to_microns $value] }
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, the pin order takes one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set along_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set along_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        lappend rows [list $name north [um $along_x] $layer 0]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend rows [list $name east [um $along_y] $layer 1]
    } elseif {[$box yMin] == [$die yMin]} {
        lappend rows [list $name south [um $along_x] $layer 2]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend rows [list $name west [um $along_y] $layer 3]
    } else {
        error "pin $name lies on no edge of the die"
    }
}

# North, east, south and west; along each edge from its west or south end
set rows [lsort -index 4 -integer [lsort -index 2 -real $rows]]
set handle [open $handoff_dir/cfr_pins.txt w]
puts $handle "# Pin order of cfr from the routed database. Position in um along the edge, from its west or south end."
puts $handle "# pin edge position layer"
foreach row $rows {
    puts $handle [join [lrange $row 0 3] " "]
}
close $handle
