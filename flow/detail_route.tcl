# Detailed routing of an ECO's database of dolina_rfl, in a session of its own

source [file join [file dirname [info script]] setup.tcl]

set db_in $::env(ROUTE_DB)
set db_out $::env(ROUTE_OUT)
set drc_report $::env(ROUTE_DRC)
set log_prefix $::env(ROUTE_LOG)
set attempt [env_or ROUTE_ATTEMPT 1]
set cleared [env_or ROUTE_CLEARED ""]

read_kit
read_db $db_in
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Cells whose pins had no access point (DRT-1231) in an earlier attempt
# The router can stop so on a pin beside a new cell, on a net that was not touched. Every net
# of such a cell loses its wires before the router starts.
if {[llength $cleared]} {
    global_route -start_incremental
    foreach name $cleared {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "detail_route: no instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
}

# A router that stopped is never run again in the same session: in one that was, the next run
# started from the stopped run's violations and ended on 837 markers that 64 iterations did not
# move. The next attempt reads the input database afresh in a new session.
set route_log ${log_prefix}_$attempt.log
if {![catch {
    tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
} message]} {
    write_db $db_out
    exit
}
set handle [open $route_log r]
set text [read $handle]
close $handle
if {$attempt >= 5 || ![regexp {Pin (\S+)/\S+ does not have access point} $text -> inst_name]} {
    error "detail_route: detailed routing stopped: $message"
}
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
}
if {$inst eq "NULL"} {
    error "detail_route: no instance $inst_name after: $message"
}
puts "detail_route: DRT-1231 at [$inst getName], its nets rerouted in attempt [expr {$attempt + 1}]"
set ::env(ROUTE_ATTEMPT) [expr {$attempt + 1}]
set ::env(ROUTE_CLEARED) [concat $cleared [list [$inst getName]]]
exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
