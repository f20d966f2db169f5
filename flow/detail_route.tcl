# Detailed routing of an ECO's database of dolina_rfl, in a session of its own

source [file join [file dirname [info script]] setup.tcl]

set db_out $::env(ROUTE_OUT)
set marker_report [env_or ROUTE_MARKERS ""]
set cleared [env_or ROUTE_CLEARED ""]

read_kit
read_db $::env(ROUTE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Nets that lose their wires and get new guides: those a router report names, and every net of
# a cell whose pin had no access point (DRT-1231) in an earlier attempt. The router can stop so
# on a pin beside a new cell, on a net that was not touched.
set nets [dict create]
if {$marker_report ne ""} {
    set handle [open $marker_report r]
    set text [read $handle]
    close $handle
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $cleared {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "detail_route: no instance $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
if {[dict size $nets]} {
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "detail_route: [dict size $nets] nets rerouted"
}

if {![catch {
    tee -file $::env(ROUTE_LOG) [list detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -verbose 1]
} message]} {
    write_db $db_out
    exit
}
set handle [open $::env(ROUTE_LOG) r]
set text [read $handle]
close $handle
if {![regexp {Pin (\S+)/\S+ does not have access point} $text -> inst_name]} {
    error "detail_route: detailed routing stopped: $message"
}
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
}
if {$inst eq "NULL"} {
    error "detail_route: no instance $inst_name after: $message"
}
puts "detail_route: DRT-1231 at [$inst getName]"
set handle [open $db_out.stop w]
puts $handle [$inst getName]
close $handle
