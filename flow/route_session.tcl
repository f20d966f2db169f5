# Detailed routing of a saved database in a new session (flow/detail_route.tcl)

proc route_in_session {db_in db_out drc_report log_prefix} {
    set ::env(ROUTE_DB) $db_in
    set ::env(ROUTE_OUT) $db_out
    set ::env(ROUTE_DRC) $drc_report
    set ::env(ROUTE_LOG) $log_prefix
    set ::env(ROUTE_ATTEMPT) 1
    set ::env(ROUTE_CLEARED) ""
    exec openroad -no_init -exit -threads $::threads $::project_root/flow/detail_route.tcl >@ stdout 2>@ stderr
}
