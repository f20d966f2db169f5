# Clock report of a dolina_rfl database: insertion delay and skew of each clock at the
# slow and fast corners, and the spread of the port registers around the clock's mean.
#
#   CLOCK_DB=build/pnr/6_final.odb [CLOCK_PARASITICS=extract|spef|placement]
#       [CLOCK_SPEF=file] [CLOCK_REPORT=file] openroad -no_init -exit tests/clock_report.tcl
#
# With spef the timer reads the database's own SPEF (default: the .spef beside the
# database), as sign-off does.
#
# The port registers are those with a timed path from an input port (clocks, resets and
# scan ports aside) or to an output port. The specification's limit for them is 5% of the
# period around the mean arrival of all the clock's registers, which is where the port
# budgets count from. The script fails on a database without a built tree (registers on
# the net of a clock port), on a clock that reaches no register, and on port registers
# outside the limit.

source [file join [file dirname [info script]] .. flow setup.tcl]

set db_file [env_or CLOCK_DB [pnr_dir]/6_final.odb]
set parasitics [env_or CLOCK_PARASITICS extract]
set report_file [env_or CLOCK_REPORT [report_dir]/clock_report.txt]
set port_share 0.05

read_kit
read_db $db_file
set ::clock_tree_built 1
read_sdc [file normalize $project_root/constraints/func.sdc]
set_parasitics_model
set_propagated_clock [all_clocks]
switch -- $parasitics {
    extract {
        # Extraction alone does not annotate the timer, so the SPEF goes out and back in
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef_file [file join [report_dir] clock_report.spef]
        write_spef $spef_file
        read_spef $spef_file
        file delete $spef_file
    }
    spef {
        set spef_file [env_or CLOCK_SPEF [file rootname $db_file].spef]
        if {![file exists $spef_file]} {
            utl::error FLW 702 "no SPEF for $db_file: $spef_file"
        }
        read_spef $spef_file
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        utl::error FLW 701 "CLOCK_PARASITICS is extract or placement, not $parasitics"
    }
}

# Port registers
set skip_inputs {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skip_inputs [get_name $source]
    }
}
lappend skip_inputs core_rst_n ring_rst_n ref_rst_n scan_en
set inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $skip_inputs || [string match scan_in* $name]} {
        continue
    }
    lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend outputs $port
    }
}
# The netlist is walked from the ports through combinational cells to the first
# register, so the search follows the timed paths of the main mode.
proc sequential_master {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set block [ord::get_db_block]
set port_registers [dict create]
set queue {}
foreach port $inputs {
    lappend queue [[$block findBTerm [get_name $port]] getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[sequential_master [$inst getMaster]]} {
            dict set port_registers [string map {\\ {}} [$inst getName]] 1
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                lappend queue [$other getNet]
            }
        }
    }
}
set queue {}
foreach port $outputs {
    lappend queue [[$block findBTerm [get_name $port]] getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[sequential_master [$inst getMaster]]} {
        dict set port_registers [string map {\\ {}} [$inst getName]] 1
        continue
    }
    foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
            lappend queue [$other getNet]
        }
    }
}

proc median_of {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set failures {}

# A built tree leaves no register or clock gate on the net of a clock port
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend failures "clock port [get_name $source] not found in the database"
            continue
        }
        set direct 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [sequential_master [[$iterm getInst] getMaster]]} {
                incr direct
            }
        }
        if {$direct} {
            lappend failures "$direct registers, gates or macros hang on the net of port [get_name $source]: no clock tree"
        }
    }
}
set handle [open $report_file w]
puts $handle "Clock report of $db_file ($parasitics parasitics)"
puts $handle [format "%-9s %-5s %6s %8s %8s %8s %8s %8s %6s %8s %8s" \
    clock corner regs min_ps mean_ps median_ps max_ps skew_ps ports port_ps limit_ps]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    if {![dict exists $latencies $clock]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$port_share * $period}]
    set pins [dict get $latencies $clock]
    foreach corner {slow fast} {
        set all {}
        set ports {}
        dict for {pin corners} $pins {
            set time [expr {1e12 * [dict get $corners $corner]}]
            lappend all $time
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend ports [list [get_full_name $pin] $time]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set median [median_of $all]
        set least [tcl::mathfunc::min {*}$all]
        set most [tcl::mathfunc::max {*}$all]
        set worst 0.0
        set worst_pin ""
        foreach item $ports {
            lassign $item name time
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin $name
            }
        }
        puts $handle [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f  %s" \
            $clock $corner [llength $all] $least $mean $median $most [expr {$most - $least}] \
            [llength $ports] $worst $limit $worst_pin]
        if {$worst > $limit} {
            lappend failures [format "%s at %s: port register %s is %.1f ps from the mean, limit %.1f ps" \
                $clock $corner $worst_pin $worst $limit]
        }
    }
}
# Medians without the SDC's derates, the measure of the release 1.2 record
unset_timing_derate
set plain {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set median [median_of [lmap {pin corners} $pins {expr {1e12 * [dict get $corners slow]}}]]
    lappend plain [format "%s %.1f ps" $clock $median]
}
puts $handle "median at SS without the SDC's derates: [join [lsort $plain] {, }]"
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
close $handle
puts [exec cat $report_file]
if {[llength $failures]} {
    exit 1
}
