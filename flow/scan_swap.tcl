# Scan-flop swap: every flip-flop becomes its scan twin, with SCE on scan_en and SCD tied low until stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A flip-flop master without a twin stops the swap, so that no register is left out of the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $twins [$master getName]]} continue
    if {[$master isSequential] && [$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
        error "[$inst getName]: flip-flop [$master getName] has no scan twin"
    }
}

# One tie cell holds every scan input low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $scan_low

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $scan_low
    }
}
# repairs leave the tie net alone, since stitching replaces it
$scan_low setDoNotTouch 1
$tie setDoNotTouch 1
puts "scan swap: $swapped flip-flops swapped, scan_en joined to [llength [$scan_enable getITerms]] pins"

save_stage scan
