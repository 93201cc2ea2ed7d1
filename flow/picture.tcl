# Picture of the placed layout, from its DEF

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $env(PICTURE_DEF)


save_image -width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 1600}] $env(PICTURE_PNG)
