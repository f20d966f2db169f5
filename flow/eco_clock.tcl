# Split of clock tree nets whose far sinks come near the slew limit, on the second ECO pass's
# database
#
# A tree net that reaches SRAM clock gates far along a band can leave its far sinks over the
# 0.32 ns of clock slew that the kit's Liberty allows at FF, even from the largest buffer, since the
# slew is the net's wire. A copy of such a net's driver, fed from the driver's own input, stands at
# the centre of the sinks over the margin and drives them alone. The tree buffers on the net stay
# where they are, so no register clock moves. Timing is then repaired as in the ECO passes and the
# touched nets are rerouted, twice, since the gates' new clock wires move their arrival from the
# placement estimate that the first repair sees. A database with no such net, or whose split would
# leave a worse slew than before, passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_session.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set reports [report_dir]
set stage_script [file normalize [info script]]
set source_db [pnr_dir]/6_eco2_drc.odb
set step [env_or ECO_STEP run]

# Pins over 95% of the 320 ps limit count, the margin that the ECO's repair_design keeps
set slew_limit 304.0

# Extraction, in a session of its own (see flow/eco.tcl)
if {$step eq "extract"} {
    read_kit
    read_db $::env(ECO_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF_OUT)
    exit
}

proc run_step {step} {
    set ::env(ECO_STEP) $step
    exec openroad -no_init -exit -threads $::threads $::stage_script >@ stdout 2>@ stderr
    set ::env(ECO_STEP) run
}

proc extract_to {db spef} {
    set ::env(ECO_DB) $db
    set ::env(ECO_SPEF_OUT) $spef
    run_step extract
}

# Steps
if {$step eq "run"} {
    set ::env(ECO_SPEF) [pnr_dir]/6_clock_before.spef
    extract_to $source_db $::env(ECO_SPEF)
    run_step split
    if {[file exists [pnr_dir]/6_clock_unrouted.odb]} {
        route_in_session [pnr_dir]/6_clock_unrouted.odb [pnr_dir]/6_clock_split.odb $reports/clock_drc.rpt \
            $reports/clock_route
        file delete [pnr_dir]/6_clock_unrouted.odb

        # The new clock wires move the gates' arrival from the placement estimate that the first
        # repair used, so the routed database is repaired once more, as the second ECO pass does
        set ::env(ECO_SPEF) [pnr_dir]/6_clock_split.spef
        extract_to [pnr_dir]/6_clock_split.odb $::env(ECO_SPEF)
        run_step repair
        route_in_session [pnr_dir]/6_clock_unrouted.odb [pnr_dir]/6_clock.odb $reports/clock_repair_drc.rpt \
            $reports/clock_repair_route
        file delete [pnr_dir]/6_clock_unrouted.odb [pnr_dir]/6_clock_split.odb
        set ::env(ECO_SPEF) [pnr_dir]/6_clock_after.spef
        extract_to [pnr_dir]/6_clock.odb $::env(ECO_SPEF)
        run_step report

        # A split is kept only if it lowers the worst clock sink slew. The copy hangs on its driver's
        # input net, and where that net is long the new branch can slow every sink on it.
        set handle [open $reports/clock_worst.txt r]
        lassign [read $handle] - worst_before - worst_after
        close $handle
        if {$worst_after >= $worst_before} {
            file copy -force $source_db [pnr_dir]/6_clock.odb
            set handle [open $reports/clock_split.txt a]
            puts $handle [format "split not kept: worst clock sink slew %.1f ps after it, %.1f ps before" \
                $worst_after $worst_before]
            close $handle
        }
    } else {
        file copy -force $source_db [pnr_dir]/6_clock.odb
    }
    puts [exec cat $reports/clock_split.txt]
    exit
}

read_kit
read_db [dict get [list report [pnr_dir]/6_clock.odb repair [pnr_dir]/6_clock_split.odb split $source_db] $step]
set_parasitics_model
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
mark_dont_use
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Sinks of clock nets over the margin, by net, and the worst sink slew of all clock nets
set over_pins [dict create]
set worst_slew 0.0
proc slow_sinks {} {
    set found [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                error "eco_clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            set ::worst_slew [expr {max($::worst_slew, $slew)}]
            if {$slew > $::slew_limit} {
                dict lappend found [$net getName] [format "%-64s %6.1f ps" [get_full_name $pin] $slew]
                dict set ::over_pins [$iterm getInst] [[$iterm getMTerm] getName] 1
            }
        }
    }
    return $found
}

if {$step eq "report"} {
    set handle [open $reports/clock_split.txt a]
    set after [slow_sinks]
    set worst_handle [open $reports/clock_worst.txt a]
    puts $worst_handle [format "after %.1f" $worst_slew]
    close $worst_handle
    puts $handle "after the split: [dict size $after] clock nets with sinks over $slew_limit ps"
    dict for {name pins} $after {
        foreach line $pins {
            puts $handle "  $line"
        }
    }
    close $handle
    report_worst_slack -max -digits 1 > $reports/clock_after.txt
    report_worst_slack -min -digits 1 >> $reports/clock_after.txt
    exit
}

# Nets to split
if {$step eq "split"} {
    set over [slow_sinks]
    set worst_handle [open $reports/clock_worst.txt w]
    puts $worst_handle [format "before %.1f" $worst_slew]
    close $worst_handle
    set handle [open $reports/clock_split.txt w]
    puts $handle "before the split: [dict size $over] clock nets with sinks over $slew_limit ps at SS or FF"
    dict for {name pins} $over {
        foreach line $pins {
            puts $handle "  $line"
        }
    }
    if {[dict size $over] == 0} {
        close $handle
        exit
    }
    report_worst_slack -max -digits 1 > $reports/clock_before.txt
    report_worst_slack -min -digits 1 >> $reports/clock_before.txt
} else {
    set over [dict create]
    set handle [open $reports/clock_split.txt a]
    puts $handle "second repair, on the routed split"
    report_worst_slack -max -digits 1 > $reports/clock_repair_before.txt
    report_worst_slack -min -digits 1 >> $reports/clock_repair_before.txt
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

set split_nets {}
dict for {name pins} $over {
    set net [$block findNet $name]
    set driver_term {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_term $iterm
        }
    }
    if {$driver_term eq "" || ![string match BUF* [[[$driver_term getInst] getMaster] getName]]} {
        puts $handle "$name: driver is not a buffer, not split"
        continue
    }
    set driver [$driver_term getInst]
    set moved {}
    set cx 0.0
    set cy 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $over_pins [$iterm getInst] [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend moved $iterm
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
    }
    set centre [list [expr {round($cx / [llength $moved])}] [expr {round($cy / [llength $moved])}]]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set copy_net [odb::dbNet_create $block "${name}_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    lappend split_nets $net $copy_net [[$driver findITerm A] getNet]
    puts $handle "$name: [llength $moved] sinks to [$copy getName]"
}
close $handle

# Repair as in the ECO passes, then legalisation of the new and moved cells alone
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_primary]
repair_timing -hold -hold_margin 6 -verbose
mark_dont_use
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Old wires of every net at a new, resized or moved cell, and of the split nets
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Fill before the router, as in the main flow
set fill_cells {}
foreach vt [concat $vt_flavours R] {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
save_stage 6_clock_unrouted
