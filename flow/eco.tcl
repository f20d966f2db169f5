# Last-violation fixes on the routed database of dolina_rfl

source [file join [file dirname [info script]] setup.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set spef [env_or ECO_SPEF ""]
set reports [report_dir]

read_kit
read_db [pnr_dir]/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics_model
mark_dont_use

# Scan enable stays free, as in placement
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics
# The routed wires are extracted, written and read back for each corner, as sign-off
# reads them; sign-off's own SPEF serves instead when one is given.
proc load_parasitics {spef tag} {
    if {$spef eq ""} {
        set spef [pnr_dir]/6_eco_$tag.spef
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 X
load_parasitics $spef before
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt

# Repair
# Only new and resized cells move: every other instance is locked around the
# legalisation.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_primary]
repair_timing -hold -hold_margin 10 -verbose
mark_dont_use
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Fill, then reroute of the changed nets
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
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
save_stage 6_eco

load_parasitics "" after
report_worst_slack -max -digits 1 > $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt
