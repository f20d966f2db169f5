# Last-violation fixes on the routed database of dolina_rfl

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_session.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set spef [env_or ECO_SPEF ""]
set reports [report_dir]
set eco_script [file normalize [info script]]

# A second pass (ECO_PASS eco2) repairs the database that the reroute of the first pass left
set pass [env_or ECO_PASS eco]
set source_db [dict get {eco 6_route eco2 6_eco_drc} $pass]

set step [env_or ECO_STEP run]

# Extraction, in a session of its own
# extract_parasitics drops the router's patches from the database that it reads, and a
# router started on such a database found over a million violations. So the routed
# database is extracted in a separate session, which writes the SPEF and nothing else.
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
    exec openroad -no_init -exit -threads $::threads $::eco_script >@ stdout 2>@ stderr
    set ::env(ECO_STEP) run
}

proc extract_to {db spef} {
    set ::env(ECO_DB) $db
    set ::env(ECO_SPEF_OUT) $spef
    run_step extract
}

# Steps
# Extraction, repair, routing and the figures after it each run in a session of their own,
# and this one holds no design.
if {$step eq "run"} {
    if {$spef eq ""} {
        set spef [pnr_dir]/6_${pass}_before.spef
        extract_to [pnr_dir]/$source_db.odb $spef
    }
    set ::env(ECO_SPEF) $spef
    run_step repair
    route_in_session [pnr_dir]/6_${pass}_unrouted.odb [pnr_dir]/6_$pass.odb $reports/${pass}_drc.rpt \
        $reports/${pass}_route
    file delete [pnr_dir]/6_${pass}_unrouted.odb

    # Figures after the repair, from a fresh extraction of the saved database
    set after_spef [pnr_dir]/6_${pass}_after.spef
    extract_to [pnr_dir]/6_$pass.odb $after_spef
    set ::env(ECO_SPEF) $after_spef
    run_step report
    exit
}

# Sign-off's own SPEF serves instead when one is given; each corner reads it.
proc load_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The parasitics go in before the SDC, as in sign-off's timing, because the port budgets count
# from a register that the SDC picks by its clock arrival, and read the other way round it picks
# another register than sign-off does.
read_kit
read_db [pnr_dir]/[expr {$step eq "report" ? "6_$pass" : $source_db}].odb
set_parasitics_model
load_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
mark_dont_use

# Scan enable stays free, as in placement
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

if {$step eq "report"} {
    report_worst_slack -max -digits 1 > $reports/${pass}_after.txt
    report_worst_slack -min -digits 1 >> $reports/${pass}_after.txt
    exit
}

report_worst_slack -max -digits 1 > $reports/${pass}_before.txt
report_worst_slack -min -digits 1 >> $reports/${pass}_before.txt

# Repair
# Only new, resized and moved cells move: every other instance is locked around the
# legalisation.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Clock leaves
# A leaf driver whose registers see more than 70 ps of clock slew at SS, about 56 ps at TT,
# moves up a size, since routed wires can take the widest leaves past the 60 ps limit at TT that
# the tree stage held on placement wires. This runs in the first pass only, because a resize
# moves clock edges, and after the second pass no hold repair would follow it.
#
# A leaf whose wire adds over 8 ps of slew between the gate's output and its farthest register
# is split instead of resized. Wire slew does not scale down from SS to TT as a driver's does,
# and a reroute can lengthen it, so a larger gate does not bring the far end within the limit.
# A split leaf's registers are cut in two across the longer side of their box,
# and a copy of the gate, with the same clock, enable and test enable, drives the half
# farther from it. Both gates stand at their half's centre, and the nets of both halves are
# rerouted. The second pass only lists the leaves that it would have changed.
set leaf_sizes {
    ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC
    BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12
}
set wire_slew_limit 8.0
set leaf_report $reports/${pass}_clock_leaves.txt
set handle [open $leaf_report w]
puts $handle "Leaf drivers over 70 ps of clock slew at SS: resized, or split where the wire adds over $wire_slew_limit ps"
set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= 70.0} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $slow_leaves $name] || [lindex [dict get $slow_leaves $name] 0] < $slew} {
        dict set slow_leaves $name [list $slew [get_property $driver slew_max]]
    }
}
if {$pass ne "eco"} {
    dict for {name slews} $slow_leaves {
        puts $handle [format "%-64s %5.1f ps (%5.1f ps at the driver)  not changed in this pass" $name {*}$slews]
    }
    set slow_leaves [dict create]
}
set split_nets {}
dict for {name slews} $slow_leaves {
    lassign $slews slew driver_slew
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: leaf driver $name not found in the database"
    }
    set master [[$inst getMaster] getName]
    set figures [format "%-64s %5.1f ps (%5.1f ps at the driver)" $name $slew $driver_slew]
    if {[string match ICG* $master] && $slew - $driver_slew > $wire_slew_limit} {
        set gclk [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm [expr {round($x)}] [expr {round($y)}]]
            }
        }
        set xs [lmap item $sinks {lindex $item 1}]
        set ys [lmap item $sinks {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set cut [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
        set centres {}
        foreach half $halves {
            set cx 0.0
            set cy 0.0
            foreach item $half {
                set cx [expr {$cx + [lindex $item 1] / double([llength $half])}]
                set cy [expr {$cy + [lindex $item 2] / double([llength $half])}]
            }
            lappend centres [list [expr {round($cx)}] [expr {round($cy)}]]
        }
        # The original gate keeps the half nearer to it
        lassign [$inst getLocation] gx gy
        set far 1
        if {abs([lindex $centres 0 0] - $gx) + abs([lindex $centres 0 1] - $gy)
                > abs([lindex $centres 1 0] - $gx) + abs([lindex $centres 1 1] - $gy)} {
            set far 0
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
        set net [odb::dbNet_create $block "[$gclk getName]_split"]
        $net setSigType CLOCK
        foreach pin_name {CLK ENA SE} {
            [$copy findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach item [lindex $halves $far] {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[lindex $centres $far]
        $copy setPlacementStatus PLACED
        $inst setLocation {*}[lindex $centres [expr {1 - $far}]]
        lappend split_nets $gclk $net
        puts $handle "$figures  $master split, [llength [lindex $halves $far]] of [llength $sinks] registers to [$copy getName]"
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} $master -> size suffix]} {
        continue
    }
    set position [lsearch -exact $leaf_sizes $size]
    set next [lindex $leaf_sizes [expr {$position + 1}]]
    if {$position < 0 || $next eq "" || [string range $next 0 2] ne [string range $size 0 2]} {
        puts $handle "$figures  $master, no larger size"
        continue
    }
    set new_master ${next}_$suffix
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    puts $handle "$figures  $master -> $new_master"
}
close $handle

# Early clock leaves
# The tree stage trims the leaves on placement wires, and once routed a few small leaves still
# land far before the median at SS. In the first pass a leaf driver whose earliest register lands
# more than 30 ps before the median gets a chain of BUFx2 ahead of its clock pin, one for every
# 9 ps past that and four at most, and the pass's hold and setup repair follows. Late leaves are
# left alone, because a larger leaf driver loads its tree net and delays the neighbouring leaves
# by as much. The halves of a leaf split above have no wires yet, so they are left out. The
# second pass only lists the early leaves.
set early_limit 30.0
set delay_step 9.0
set skew_report $reports/${pass}_clock_skew.txt
set handle [open $skew_report w]
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set split_names [dict create]
foreach net $split_nets {
    dict set split_names [string map {\\ {}} [$net getName]] 1
}
set times {}
set leaf_times [dict create]
dict for {pin corners} $arrivals {
    set time [expr {1e12 * [dict get $corners slow]}]
    lappend times $time
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && ![dict exists $split_names [get_full_name $net]]} {
        dict lappend leaf_times [get_full_name [get_cells -of_objects $driver]] $time
    }
}
set times [lsort -real $times]
set median [lindex $times [expr {[llength $times] / 2}]]
puts $handle [format "core_clk at SS: %d registers, min %.1f, median %.1f, max %.1f ps; leaves earlier than %.1f ps" \
    [llength $times] [lindex $times 0] $median [lindex $times end] [expr {$median - $early_limit}]]
dict for {name values} $leaf_times {
    set earliest [expr {[tcl::mathfunc::min {*}$values] - $median}]
    if {$earliest >= -$early_limit} {
        continue
    }
    set latest [expr {[tcl::mathfunc::max {*}$values] - $median}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: leaf driver $name not found in the database"
    }
    set master [[$inst getMaster] getName]
    set figures [format "%-64s %3d registers %+6.1f to %+6.1f ps" $name [llength $values] $earliest $latest]
    if {$pass ne "eco"} {
        puts $handle "$figures  $master, not changed in this pass"
        continue
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set count [expr {min(4, int(ceil((-$earliest - $early_limit) / $delay_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set clock_net [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_primary] \
            "[$inst getName]_skew_delay$index"]
        set net [odb::dbNet_create $block "[$inst getName]_skew_delay$index"]
        $net setSigType CLOCK
        [$delay findITerm A] connect $clock_net
        [$delay findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
    }
    puts $handle "$figures  $master, $count BUFx2 ahead of its clock pin"
}
close $handle
puts [exec cat $skew_report]

repair_design -slew_margin 10 -cap_margin 10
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
# A site of room beside each new cell, as after the tree, so that a new hold buffer does not
# take the access of its neighbour's pins
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Old wires of every net at a new, resized or moved cell
# The router keeps a routed net's wires, so they are removed where a pin changed.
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
# The split leaves' clock nets lost or gained registers that did not move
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

# Fill
# Fill goes in before the router, as in the main flow, because the decaps' M1
# obstructions must be seen by it.
set fill_cells {}
foreach vt [concat $vt_flavours R] {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
save_stage 6_${pass}_unrouted
