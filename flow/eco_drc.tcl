# Reroute of the nets at the router's last violations, on the ECO's database of dolina_rfl
#
# The ECO's detailed routing of the first complete run stopped at 13 spacing markers that 40
# more iterations did not move. Each round here removes the wires of every net that a
# marker names and routes them again from new guides, at most three rounds, each in sessions
# of its own (flow/route_session.tcl). The stage saves its database whatever is left, and the
# count stands in its report; sign-off's routing and drc checks judge the result.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_session.tcl]

set reports [report_dir]
set pass [env_or ECO_PASS eco]

# Markers of a router report and the nets they name
proc marker_nets {report} {
    if {![file exists $report]} {
        error "eco_drc: router report $report is missing"
    }
    set handle [open $report r]
    set text [read $handle]
    close $handle
    set count [regexp -all {violation type:} $text]
    set nets {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    return [list $count $nets]
}

set report $reports/${pass}_drc.rpt
lassign [marker_nets $report] count nets
set summary $reports/${pass}_drc_summary.txt
set handle [open $summary w]
puts $handle "after the ECO: $count markers on [llength $nets] nets"
close $handle

set db [pnr_dir]/6_$pass.odb
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
    set round_db [pnr_dir]/6_${pass}_drc_$round.odb
    set round_report $reports/${pass}_drc_$round.rpt
    route_in_session $db $round_db $round_report $reports/${pass}_drc_route_$round $report
    if {$round > 1} {
        file delete $db
    }
    set rerouted [llength $nets]
    set db $round_db
    set report $round_report
    lassign [marker_nets $report] count nets
    set handle [open $summary a]
    puts $handle "round $round: $rerouted nets rerouted, $count markers left"
    close $handle
}
if {$db eq "[pnr_dir]/6_$pass.odb"} {
    file copy -force $db [pnr_dir]/6_${pass}_drc.odb
} else {
    file rename -force $db [pnr_dir]/6_${pass}_drc.odb
}
puts [exec cat $summary]
