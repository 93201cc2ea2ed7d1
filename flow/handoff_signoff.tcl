# The sign-off run of one revision's layout: it must have read this very layout and passed, and its
# parasitics of each corner become the hand-off's

package require json
source [file join [file dirname [file normalize [info script]]] handoff_views.tcl]
set signoff_dir $env(HANDOFF_SIGNOFF)
set layout_dir $env(HANDOFF_LAYOUT)
set handoff_dir $env(HANDOFF_DIR)
set verdicts $env(HANDOFF_VERDICTS)

proc fail {text} {
    puts "FAIL $text"
    exit 1
}
proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# Run record
set report_file $signoff_dir/report.json
if {![file exists $report_file]} {
    fail "no sign-off run in $signoff_dir: run make signoff first"
}
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle
foreach key {verdict inputs checks} {
    if {![dict exists $report $key]} {
        fail "$report_file has no $key"
    }
}
set verdict [dict get $report verdict]
if {$verdict ni $verdicts} {
    fail "the sign-off in $signoff_dir ended $verdict, the hand-off takes [join $verdicts { or }]"
}
foreach check {parasitics slack} {
    if {![dict exists $report checks $check status] || [dict get $report checks $check status] ne "pass"} {
        fail "the sign-off in $signoff_dir did not pass its $check check"
    }
}

# The layout that the run read, by content. A run of a later release also reads the start of its frozen
# check, so the entry is the one of this layout's own file. A run with --only reads no GDS; the DEF is then
# the one file that ties it to the layout.
set compared {}
foreach {extension required} {def 1 gds 0} {
    set ours $layout_dir/final.$extension
    set entries [dict filter [dict get $report inputs] key $ours]
    if {![dict size $entries]} {
        if {$required} {
            fail "$report_file holds no hash of $ours"
        }
        lappend compared "no GDS in that run"
        continue
    }
    if {![file exists $ours]} {
        fail "$ours is missing"
    }
    lassign $entries read_path read_hash
    if {[sha256 $ours] ne $read_hash} {
        fail "the sign-off in $signoff_dir read another $read_path than $ours: run make signoff again"
    }
    lappend compared "$read_path equal to $ours"
}

# Parasitics, copied only when they differ so that the views of an unchanged corner stay
set lines [list "# sign-off run of $layout_dir" "report [sha256 $report_file]"]
foreach corner $handoff_corners {
    set spef $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
    if {![file exists $spef]} {
        fail "$spef is missing"
    }
    set copy $handoff_dir/cfr_$corner.spef
    if {![file exists $copy] || [catch {exec cmp -s $spef $copy}]} {
        file mkdir $handoff_dir
        file copy -force $spef $copy
        file mtime $copy [clock seconds]
    }
    lappend lines "$corner [sha256 $copy] $spef"
}
set record $env(HANDOFF_RECORD)
set text [join $lines \n]\n
if {![file exists $record] || [exec cat $record] ne [string trimright $text]} {
    set handle [open $record w]
    puts -nonewline $handle $text
    close $handle
}
puts "sign-off $signoff_dir: $verdict, [join $compared {, }], parasitics of [join $handoff_corners {, }]"
