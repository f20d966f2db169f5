# Hold buffers and hold endpoints of a dolina_rfl database by class, and what drives their hold need

source [file join [file dirname [info script]] setup.tcl]

set db_file [env_or HOLD_DB ""]
set parasitics [env_or HOLD_PARASITICS placement]
set spef_file [env_or HOLD_SPEF ""]
set report_file [env_or HOLD_REPORT [report_dir]/hold_causes.txt]
set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]

# A database from before hold repair (5_cts_tree) has no hold buffers, and HOLD_BUFFERS=absent
# says so. Anywhere else a database without them is the wrong input.
set buffers_expected [env_or HOLD_BUFFERS present]
if {$buffers_expected ni {present absent}} {
    utl::error FLW 721 "HOLD_BUFFERS is present or absent, not $buffers_expected"
}
if {$db_file eq "" || ![file exists $db_file]} {
    utl::error FLW 722 "HOLD_DB: no database at '$db_file'"
}
if {$parasitics ni {placement spef}} {
    utl::error FLW 724 "HOLD_PARASITICS is placement or spef, not $parasitics"
}
if {$parasitics eq "spef" && ($spef_file eq "" || ![file exists $spef_file])} {
    utl::error FLW 723 "HOLD_SPEF: no SPEF at '$spef_file'"
}

read_kit
read_db $db_file
set block [ord::get_db_block]

# Classes in order of precedence
set classes {
    {staging write data}
    {other SRAM inputs}
    {scan inputs}
    {clock gate enables}
    {gated bank data}
    {ungated register data}
    other
}

proc short_master {name} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $name {}]
}

proc is_sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Cell that makes a register's clock: ICG for a gated bank, port for the tree alone
proc clock_origin {net} {
    if {[dict exists $::clock_origins $net]} {
        return [dict get $::clock_origins $net]
    }
    set origin ""
    set current $net
    for {set depth 0} {$depth < 64 && $origin eq ""} {incr depth} {
        if {$current eq "NULL"} {
            set origin unconnected
            break
        }
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} {
            set origin [expr {[llength [$current getBTerms]] ? "port" : "undriven"}]
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set current [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set origin ICG
        } else {
            set origin [short_master $master]
        }
    }
    if {$origin eq ""} {
        set origin "a loop"
    }
    dict set ::clock_origins $net $origin
    return $origin
}
set clock_origins [dict create]

# {class detail} of an input pin
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "fakeram7_64x256" && [string match wd_in* $pin]} {
        return [list {staging write data} ""]
    }
    if {$master in $::sram_masters} {
        return [list {other SRAM inputs} ""]
    }
    if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list {scan inputs} ""]
    }
    if {[string match ICG* $master] && $pin in {ENA SE}} {
        return [list {clock gate enables} ""]
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] && $pin eq "D"} {
        set origin [clock_origin [[$inst findITerm CLK] getNet]]
        switch -- $origin {
            ICG {
                return [list {gated bank data} ""]
            }
            port {
                return [list {ungated register data} ""]
            }
            default {
                return [list other "[short_master $master]/D clocked from $origin"]
            }
        }
    }
    return [list other "[short_master $master]/$pin"]
}

# Input pins past a cell's outputs, through buffers or through all logic
# Most hold buffers stand ahead of a gate, not at a register pin, so the walk through logic
# tells what those serve. Past limit nets it gives up and returns nothing.
proc sinks_past {inst through limit} {
    set sinks {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[dict size $seen] > $limit} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [list other "output port"]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {$through eq "buffers"} {
                set pass [regexp {^(BUF|HB)} [$master getName]]
            } else {
                set pass [expr {![is_sequential $master]}]
            }
            if {!$pass} {
                lappend sinks [pin_class $iterm]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc first_class {sinks} {
    set first [llength $::classes]
    foreach sink $sinks {
        set first [expr {min($first, [lsearch -exact $::classes [lindex $sink 0]])}]
    }
    return [lindex $::classes $first]
}

# Hold buffers by class
set cone_limit 5000
set buffer_counts [dict create]
set other_details [dict create]
set logic_counts [dict create]
set untraced {}
set buffer_total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr buffer_total
    set sinks [sinks_past $inst buffers $cone_limit]
    if {![llength $sinks]} {
        lappend untraced [$inst getName]
        continue
    }
    set class [first_class $sinks]
    dict incr buffer_counts $class
    if {$class ne "other"} {
        continue
    }
    foreach sink $sinks {
        dict incr other_details [lindex $sink 1]
    }
    set sinks [sinks_past $inst logic $cone_limit]
    if {[llength $sinks]} {
        set class [first_class $sinks]
        if {$class eq "other"} {
            set class "other: [join [lsort -unique [lmap sink $sinks {lindex $sink 1}]] {, }]"
        }
    } else {
        set class "a logic cone of more than $cone_limit nets"
    }
    dict incr logic_counts $class
}
if {[llength $untraced]} {
    utl::error FLW 725 "[llength $untraced] hold buffers reach no input pin: [lrange $untraced 0 9]"
}
if {$buffers_expected eq "present" && $buffer_total == 0} {
    utl::error FLW 726 "$db_file has no hold buffers (instances hold<N>)"
}
if {$buffers_expected eq "absent" && $buffer_total > 0} {
    utl::error FLW 727 "$db_file has $buffer_total hold buffers, though HOLD_BUFFERS is absent"
}

# Parasitics and constraints
# Extracted parasitics go in before the SDC, as in the ECO and sign-off, because the port
# budgets count from the register nearest the mean clock arrival.
switch -- $parasitics {
    spef {
        set_parasitics_model
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_file
        }
        set ::clock_tree_built 1
        read_sdc $sdc_func
        unset_case_analysis [get_ports scan_en]
        set_propagated_clock [all_clocks]
    }
    placement {
        set ::clock_tree_built 1
        read_sdc $sdc_func
        set_parasitics_model
        unset_case_analysis [get_ports scan_en]
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
}

# Hold endpoints by class
# OpenSTA's register data pins leave out the clock gate enables, so those are added by name.
set endpoint_pins [dict create]
foreach class $classes {
    dict set endpoint_pins $class {}
}
set candidates [all_registers -data_pins]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach pin_name {ENA SE} {
            set pin [sta::find_pin [$inst getName]/$pin_name]
            if {$pin eq "NULL"} {
                utl::error FLW 728 "no timing pin [$inst getName]/$pin_name"
            }
            lappend candidates $pin
        }
    }
}
set other_endpoint_details [dict create]
foreach pin $candidates {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 729 "no database pin for [get_full_name $pin]"
    }
    lassign [pin_class $iterm] class detail
    dict lappend endpoint_pins $class $pin
    if {$class eq "other"} {
        dict incr other_endpoint_details $detail
    }
}
foreach port [all_outputs] {
    dict lappend endpoint_pins other $port
    dict incr other_endpoint_details "output port"
}

# Hold uncertainty of each clock
# OpenSTA gives no path end's uncertainty in Tcl, so it is read back from the written SDC.
close [file tempfile sdc_copy hold_causes.sdc]
write_sdc $sdc_copy
set handle [open $sdc_copy]
set hold_uncertainty [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_clock_uncertainty -hold ([0-9.eE+-]+) (\S+)$} $line -> value clock]} {
        dict set hold_uncertainty [string trim $clock "{}"] [sta::time_ui_sta $value]
    }
}
close $handle
file delete $sdc_copy
foreach clock [all_clocks] {
    if {![dict exists $hold_uncertainty [get_name $clock]]} {
        utl::error FLW 730 "no hold uncertainty read back for clock [get_name $clock]"
    }
}

# Terms of one hold check, in seconds
# A port startpoint launches at the port's arrival: its reference register's clock plus the
# input delay. CRPR is the rest of the required time, and OpenSTA's clock skew, which counts
# it, cross-checks the launch; that skew reads zero at output ports, so they go unchecked.
proc check_terms {path_end corner} {
    set path [$path_end path]
    set start [$path start_path]
    set start_pin [$start pin]
    set start_name [get_full_name $start_pin]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$start tag] -> tag_corner launch_clock mark]} {
        utl::error FLW 731 "unparsed path tag at $start_name: [$start tag]"
    }
    if {$tag_corner ne $corner} {
        utl::error FLW 732 "path from $start_name is timed at $tag_corner, not $corner"
    }
    set capture [expr {[[$path_end target_clk_edge] time] + [$path_end target_clk_delay]}]
    set capture_clock [get_name [$path_end target_clk]]
    set uncertainty [dict get $::hold_uncertainty $capture_clock]
    set margin [$path_end margin]
    set required [$path_end data_required_time]
    set arrival [$path_end data_arrival_time]
    set crpr [expr {$capture + $uncertainty + $margin - $required}]
    if {$crpr < -1e-13} {
        utl::error FLW 733 [format "negative CRPR %.2f ps at %s" [expr {1e12 * $crpr}] [get_full_name [$path_end pin]]]
    }

    if {[$start_pin is_top_level_port]} {
        set launch [$start arrival]
        set start_name "$start_name (port)"
    } else {
        set pins [$path pins]
        set index [lsearch -exact $pins $start_pin]
        set clock_pin [lindex $pins [expr {$index + 1}]]
        if {$index < 0 || $clock_pin eq ""} {
            utl::error FLW 734 "no clock pin before $start_name on its path"
        }
        set vertex [lindex [$clock_pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            utl::error FLW 735 "[get_full_name $clock_pin] launches no data"
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set key [list $launch_clock $corner $source_edge]
        set latencies [::clock_arrival::edges $vertex $edge min]
        if {![dict exists $latencies $key]} {
            utl::error FLW 736 "no $corner arrival of $launch_clock at [get_full_name $clock_pin]"
        }
        set launch [expr {[dict get $latencies $key] + [[sta::find_clock $launch_clock] time $source_edge]}]
        set skew_launch [expr {[$path_end clk_skew] + $capture + $uncertainty + $crpr}]
        if {![$path_end is_output_delay] && abs($launch - $skew_launch) > 0.5e-12} {
            utl::error FLW 737 [format "launch arrival at %s: %.2f ps from the clock pin, %.2f ps from the clock skew" \
                [get_full_name $clock_pin] [expr {1e12 * $launch}] [expr {1e12 * $skew_launch}]]
        }
    }
    return [dict create \
        endpoint [get_full_name [$path_end pin]] \
        startpoint $start_name \
        slack [$path_end slack] \
        launch $launch \
        capture $capture \
        data [expr {$arrival - $launch}] \
        library $margin \
        hold [expr {$margin + $uncertainty}] \
        crpr $crpr]
}

proc ps {seconds} {
    return [format %.1f [expr {abs($seconds) < 0.05e-12 ? 0.0 : 1e12 * $seconds}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc by_slack {a b} {
    return [expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}]
}

# The flow repairs hold to 6 ps over the uncertainty
set repair_margin 6e-12

# Checks of a class at a corner, worst first: all below the repair margin, at least count
proc class_checks {pins corner count} {
    set below [find_timing_paths -path_delay min -corner $corner -to $pins \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui $::repair_margin]]
    if {[llength $below] < $count} {
        set below [find_timing_paths -path_delay min -corner $corner -to $pins \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    }
    set rows {}
    foreach path_end $below {
        lappend rows [check_terms $path_end $corner]
    }
    return [lsort -command by_slack $rows]
}

# Dominant term of the hold need, from medians
# When neither skew (net of CRPR) nor library hold exceeds the uncertainty plus the repair
# margin, the short data path is the cause; else the larger of the two.
proc dominant_term {rows violating} {
    set skew [median [lmap row $rows {expr {[dict get $row capture] - [dict get $row launch] - [dict get $row crpr]}}]]
    set library [median [lmap row $rows {dict get $row library}]]
    set hold [median [lmap row $rows {dict get $row hold}]]
    set data [median [lmap row $rows {dict get $row data}]]
    set ordinary [expr {$hold - $library + $::repair_margin}]
    set terms [list [list "clock skew" $skew] [list "large library hold" $library]]
    lassign [lsort -real -decreasing -index 1 $terms] first second
    if {$skew + $hold <= 0} {
        set term "no hold need"
    } elseif {[lindex $first 1] < $ordinary} {
        set term [expr {$violating ? "short data path" : "no large term"}]
    } else {
        set term [lindex $first 0]
        if {[lindex $second 1] >= $ordinary && [lindex $second 1] >= 0.75 * [lindex $first 1]} {
            append term " ([lindex $second 0] close behind)"
        }
    }
    return [list $term [format "skew %s, library hold %s, hold requirement %s, data path %s ps" \
        [ps $skew] [ps $library] [ps $hold] [ps $data]]]
}

set table_rows 20
file mkdir [file dirname $report_file]
set out [open $report_file w]
proc say {line} {
    puts $::out $line
    puts $line
}

say "Hold causes of $db_file ($parasitics parasitics)"
say "Times in ps. Hold requirement is library hold plus uncertainty; skew is launch minus capture"
say "clock arrival, negative when the capture clock comes later. Repair margin [ps $repair_margin] ps."
say ""

# Buffer counts
say "Hold buffers by class (first class by precedence of the pins each feeds)"
foreach class $classes {
    set count [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : 0}]
    say [format "  %-24s %6d" $class $count]
}
say [format "  %-24s %6d" total $buffer_total]
dict for {detail count} [lsort -stride 2 -index 1 -integer -decreasing $other_details] {
    say [format "    other: %-40s %6d pins" $detail $count]
}
say ""
if {[dict size $logic_counts]} {
    say "Hold buffers of class other by the endpoints past the logic they feed (same precedence)"
    set logic_total 0
    foreach class [concat $classes [lsort [dict keys $logic_counts]]] {
        if {[dict exists $logic_counts $class]} {
            say [format "  %-24s %6d" $class [dict get $logic_counts $class]]
            incr logic_total [dict get $logic_counts $class]
            dict unset logic_counts $class
        }
    }
    say [format "  %-24s %6d" total $logic_total]
    say ""
}

# Endpoint tables
set causes {}
foreach class $classes {
    set pins [dict get $endpoint_pins $class]
    set buffers [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : 0}]
    say "== $class: [llength $pins] hold endpoints, $buffers hold buffers"
    if {$class eq "other"} {
        dict for {detail count} $other_endpoint_details {
            say [format "   %-40s %6d" $detail $count]
        }
    }
    if {![llength $pins]} {
        if {$buffers} {
            utl::error FLW 738 "$class has $buffers hold buffers and no hold endpoints"
        }
        say "   no endpoints of this class"
        say ""
        continue
    }
    set corner_terms {}
    foreach corner {fast slow} {
        set code [dict get $corner_codes $corner]
        set rows [class_checks $pins $corner $table_rows]
        if {![llength $rows]} {
            utl::error FLW 739 "$class: no hold paths at the $corner corner to [llength $pins] endpoints"
        }
        set violators {}
        set below 0
        set negative 0.0
        foreach row $rows {
            set slack [dict get $row slack]
            if {$slack < 0} {
                lappend violators $row
                set negative [expr {$negative + $slack}]
            }
            if {$slack < $repair_margin} {
                incr below
            }
        }
        if {[llength $violators]} {
            set skew [ps [median [lmap row $violators {expr {[dict get $row launch] - [dict get $row capture]}}]]]
            set basis $violators
            set basis_name "[llength $violators] violators"
        } else {
            set skew "n/a (no violators)"
            set basis [lrange $rows 0 [expr {$table_rows - 1}]]
            set basis_name "worst [llength $basis] endpoints, no violators"
        }
        say [format "-- %s %s: %d violators, negative slack sum %s, %d below the repair margin, median violator skew %s" \
            $class $code [llength $violators] [ps $negative] $below $skew]
        say [format "   %8s %8s %8s %8s %8s %8s  %s" slack launch capture data hold crpr "endpoint <- startpoint"]
        foreach row [lrange $rows 0 [expr {$table_rows - 1}]] {
            say [format "   %8s %8s %8s %8s %8s %8s  %s <- %s" [ps [dict get $row slack]] [ps [dict get $row launch]] \
                [ps [dict get $row capture]] [ps [dict get $row data]] [ps [dict get $row hold]] \
                [ps [dict get $row crpr]] [dict get $row endpoint] [dict get $row startpoint]]
        }
        lassign [dominant_term $basis [llength $violators]] term numbers
        dict set corner_terms $code [list $term "$numbers over the $basis_name"]
    }
    set fast_term [lindex [dict get $corner_terms FF] 0]
    set slow_term [lindex [dict get $corner_terms SS] 0]
    if {$fast_term eq $slow_term} {
        set line "$class: $fast_term"
    } else {
        set line "$class: $fast_term at FF, $slow_term at SS"
    }
    foreach code {FF SS} {
        append line "; $code [lindex [dict get $corner_terms $code] 1]"
    }
    lappend causes $line
    say ""
}

# Causes
say "Dominant term of the hold need by class, from medians over the violators (else the worst endpoints)"
say "Skew here is capture after launch net of CRPR. The data path is the cause when neither skew nor"
say "library hold exceeds the uncertainty plus the repair margin; else the larger of the two is."
foreach line $causes {
    say "  $line"
}
close $out
