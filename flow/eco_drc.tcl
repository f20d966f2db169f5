# Reroute of the nets at the router's last violations, on the ECO's database of dolina_rfl
#
# The ECO's detailed routing of the first complete run stopped at 13 spacing markers that 40
# more iterations did not move. Each round here removes the wires of every net that a
# marker names and routes them again from new guides, at most three rounds. The stage saves
# its database whatever is left, and the count stands in its report; sign-off's routing and
# drc checks judge the result.

source [file join [file dirname [info script]] setup.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set reports [report_dir]
set pass [env_or ECO_PASS eco]

read_kit
read_db [pnr_dir]/6_$pass.odb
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
set handle [open $summary w]
lassign [marker_nets $reports/${pass}_drc.rpt] count nets
puts $handle "after the ECO: $count markers on [llength $nets] nets"
for {set round 1} {$round <= 3 && $count > 0} {incr round} {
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
    set report $reports/${pass}_drc_$round.rpt

    # As in the ECO, a pin without an access point (DRT-1231) beside a rerouted net costs
    # that cell's nets their wires too, and the router runs again, at most five times.
    for {set attempt 1} {1} {incr attempt} {
        set route_log $reports/${pass}_drc_route_${round}_$attempt.log
        if {![catch {
            tee -file $route_log [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
        } message]} {
            break
        }
        # The summary's channel stays in $handle, so the router's log is read through another
        set log_handle [open $route_log r]
        set text [read $log_handle]
        close $log_handle
        if {$attempt >= 5 || ![regexp {Pin (\S+)/\S+ does not have access point} $text -> inst_name]} {
            error "eco_drc: detailed routing stopped: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_drc: no instance $inst_name after: $message"
        }
        puts "eco_drc: DRT-1231 at $inst_name, rerouting every net of the cell (attempt $attempt)"
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    lassign [marker_nets $report] count nets
    puts $handle "round $round: $removed nets rerouted, $count markers left"
}
close $handle
puts [exec cat $summary]
save_stage 6_${pass}_drc
