# Clock trees of dolina_rfl and timing repair against them

source [file join [file dirname [info script]] setup.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set reports [report_dir]

proc clock_latency_summary {file} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set handle [open $file a]
    dict for {clock pins} $latencies {
        foreach corner {slow fast} {
            set values {}
            dict for {pin corners} $pins {
                lappend values [expr {1e12 * [dict get $corners $corner]}]
            }
            set values [lsort -real $values]
            set count [llength $values]
            puts $handle [format "%-9s %-5s registers %6d  min %4.0f  p1 %4.0f  median %4.0f  p99 %4.0f  max %4.0f ps" \
                $clock $corner $count [lindex $values 0] [lindex $values [expr {$count / 100}]] \
                [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 99 / 100}]] \
                [lindex $values end]]
        }
    }
    close $handle
}

# Repair against the built tree
# Port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built. Reading the SDC a second time in the tree's own session crashed in
# the delay calculator, so the repair runs in a session of its own.
if {[env_or CTS_STEP tree] eq "repair"} {
    read_kit
    read_db [pnr_dir]/5_cts_tree.odb
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_parasitics_model
    mark_dont_use
    set_routing_layers -signal M2-M7 -clock M4-M7
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set skew_report $reports/cts_skew.txt
    file delete $skew_report
    clock_latency_summary $skew_report
    tee -file $skew_report -append {report_clock_skew}
    tee -file $skew_report -append {report_worst_slack -max -digits 1}
    tee -file $skew_report -append {report_worst_slack -min -digits 1}
    tee -file $skew_report -append {report_tns -digits 1}

    # Repair
    # Hold gets 10 ps over the uncertainty, since flat timing across the block's edge has
    # read 4 to 6 ps worse than the block alone. The kit's delay cells (HB*xp67) are
    # freed for this step only, since chains of BUFx2 at the SRAM inputs ran into the
    # repair's buffer limit (RSZ-0060).
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_primary]
    repair_timing -setup -repair_tns 100 -setup_margin 0 -max_passes 20 -verbose
    repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
    mark_dont_use
    detailed_placement
    optimize_mirroring
    estimate_parasitics -placement

    check_placement -verbose

    save_stage 5_cts

    set summary $reports/cts_func.txt
    file delete $summary
    clock_latency_summary $summary
    foreach command {
        {report_design_area}
        {report_worst_slack -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 5 -format end}
        {report_checks -path_delay min -group_path_count 5 -format end}
    } {
        tee -file $summary -append $command
    }
    tee -file $reports/cts_paths.txt \
        {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
    tee -file $reports/cts_paths.txt -append {report_checks -path_delay min -digits 1}
    exit
}

read_kit
read_db [pnr_dir]/4_place.odb
read_sdc $sdc_func
set_parasitics_model
mark_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Scan enable stays free, as in placement
unset_case_analysis [get_ports scan_en]

# SRAM clock pins off the tree
# The tree builder puts macros and clock gates on a tree of their own and balances it
# against the registers only coarsely, which clocked SRAMs far from their neighbours. The
# SRAM clock pins are disconnected here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} {
        continue
    }
    set pin_names [lsort -unique [lmap lib_pin [get_lib_pins -filter "is_clock==1" */$master/*] {get_name $lib_pin}]]
    foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        lappend sram_clocks [list $inst $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Tree
# A BUFx12 tree on M5 wires keeps the insertion delay near 350 ps. Buffers every 60 um
# on the trunks keep wire delay, which does not scale with the corner, from skewing the
# fast corner against the slow one. Note that -macro_clustering_size 1 made the tree
# builder delete the core_clk port here, so the clock ports are counted after it.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$vt_primary \
    -buf_list [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary BUFx12_ASAP7_75t_$vt_primary] \
    -sink_clustering_enable \
    -distance_between_buffers 60 \
    -repair_clock_nets \
    -apply_ndr none
foreach port {core_clk ring_clk ref_clk} {
    if {[$block findBTerm $port] eq "NULL"} {
        utl::error FLW 402 "clock port $port lost in clock tree synthesis"
    }
}

# Nets of the register tree
# The search passes buffers only, so it never enters a gated branch.
proc register_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    return $nets
}

# SRAM clock buffers
# Each SRAM gets a BUFx12 beside its clock pin, since 25 fF of pin at the end of 60 um
# of wire cost 60 ps. The buffer's input reaches back to the nearest register tree net
# whose clock arrives 60 to 110 ps before the registers' median at the slow corner, so
# with the buffer and its wire the SRAM is clocked between 50 ps before and 10 ps after
# that median. That keeps its read paths short and eases the 50 ps hold of its inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_primary]
set macro_pins [dict create]
foreach item $sram_clocks {
    lassign $item inst iterm net
    dict lappend macro_pins [$inst getName] $iterm
    set root_net($inst) $net
}
set index 0
dict for {name iterms} $macro_pins {
    set inst [$block findInst $name]
    set clock ""
    foreach bterm [$root_net($inst) getBTerms] {
        foreach candidate [all_clocks] {
            if {[get_name [lindex [get_property $candidate sources] 0]] eq [$bterm getName]} {
                set clock [get_name $candidate]
            }
        }
    }
    if {$clock eq ""} {
        utl::error FLW 404 "no clock port drives $name"
    }
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
        lappend values [dict get $corners slow]
    }
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set latest [expr {$median - 60e-12}]
    set earliest [expr {$median - 110e-12}]

    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set tap ""
    set distance Inf
    foreach net [register_tree_nets $root_net($inst)] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set pin [sta::find_pin [$driver_inst getName]/[[$driver getMTerm] getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival $clock slow]} {
            continue
        }
        set time [dict get $arrival $clock slow]
        if {$time < $earliest || $time > $latest} {
            continue
        }
        lassign [$driver_inst getLocation] driver_x driver_y
        set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set tap $net
            set tap_time $time
        }
    }
    if {$tap eq ""} {
        utl::error FLW 403 "no register tree net for the clock of $name"
    }

    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - [$sram_buffer getWidth] - [ord::microns_to_dbu 0.5]}]
    } else {
        set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
    }
    $buffer setLocation $buffer_x [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s: clock from %s at %.0f ps (median %.0f ps), %.1f um away" $name [$tap getName] \
        [expr {1e12 * $tap_time}] [expr {1e12 * $median}] [ord::dbu_to_microns $distance]]
    incr index
}

set_placement_padding -global -left 1 -right 1
detailed_placement
save_stage 5_cts_tree

set ::env(CTS_STEP) repair
exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
