# Detailed routing of a saved database in sessions of its own (flow/detail_route.tcl)
#
# A router that has stopped is never run again in the same session: in one that was, the next
# run started from the stopped run's violations and ended on 837 markers that 64 iterations did
# not move. No session that called this holds a design while the router runs, since two clones
# side by side ran out of memory when a session did.

proc route_in_session {db_in db_out drc_report log_prefix {marker_report ""}} {
    set cleared {}
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        file delete -force $db_out $db_out.stop
        set ::env(ROUTE_DB) $db_in
        set ::env(ROUTE_OUT) $db_out
        set ::env(ROUTE_DRC) $drc_report
        set ::env(ROUTE_LOG) ${log_prefix}_$attempt.log
        set ::env(ROUTE_MARKERS) $marker_report
        set ::env(ROUTE_CLEARED) $cleared
        exec openroad -no_init -exit -threads $::threads $::project_root/flow/detail_route.tcl \
            >@ stdout 2>@ stderr
        if {[file exists $db_out]} {
            return
        }
        # A stop on a pin without an access point names the pin's cell beside the output
        set handle [open $db_out.stop r]
        lappend cleared [string trim [read $handle]]
        close $handle
        file delete $db_out.stop
    }
    error "route_in_session: five router stops on pins without an access point, at $cleared"
}
