# Reroute of the nets at the router's last violations, on the ECO's database of dolina_rfl
#
# The ECO's detailed routing of the first complete run stopped at 13 spacing markers that 40
# more iterations did not move. Each round here removes the wires of every net that a
# marker names and routes them again from new guides, at most three rounds, each round in a
# session of its own. The stage saves its database whatever is left, and the count stands in
# its report; sign-off's routing and drc checks judge the result.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_session.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set reports [report_dir]
set pass [env_or ECO_PASS eco]

set round [env_or ECO_DRC_ROUND 1]
set db_in [env_or ECO_DRC_DB [pnr_dir]/6_$pass.odb]
set db_stage [pnr_dir]/6_${pass}_drc.odb

read_kit
read_db $db_in
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics_model
mark_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Nets named by the markers of a router report; the count of markers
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

set summary $reports/${pass}_drc_summary.txt
if {$round == 1} {
    lassign [marker_nets $reports/${pass}_drc.rpt] count nets
    set handle [open $summary w]
    puts $handle "after the ECO: $count markers on [llength $nets] nets"
    close $handle
    if {$count == 0} {
        save_stage 6_${pass}_drc
        puts [exec cat $summary]
        exit
    }
} else {
    lassign [marker_nets $reports/${pass}_drc_[expr {$round - 1}].rpt] count nets
}

# This round: the marked nets lose their wires and get new guides here, and the router runs
# in a session of its own on the saved database (flow/detail_route.tcl)
global_route -start_incremental
set removed 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
global_route -end_incremental
set round_in [pnr_dir]/6_${pass}_drc_${round}_unrouted.odb
set round_out [pnr_dir]/6_${pass}_drc_${round}.odb
set report $reports/${pass}_drc_$round.rpt
write_db $round_in
route_in_session $round_in $round_out $report $reports/${pass}_drc_route_$round
file delete $round_in
lassign [marker_nets $report] count nets
set handle [open $summary a]
puts $handle "round $round: $removed nets rerouted, $count markers left"
close $handle

# Next round on this round's database, or the stage's database
if {$count > 0 && $round < 3} {
    set ::env(ECO_DRC_ROUND) [expr {$round + 1}]
    set ::env(ECO_DRC_DB) $round_out
    exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
    file delete $round_out
} else {
    file rename -force $round_out $db_stage
    puts [exec cat $summary]
}
