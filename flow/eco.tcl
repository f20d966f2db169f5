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
# Sign-off's own SPEF, when given, makes the repair see the slack that sign-off saw.
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt

# Repair
# Only new and resized cells move: every other instance is locked around the
# legalisation.
remove_fillers
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 10 -verbose
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Reroute of the changed nets
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
filler_placement [list FILLERxp5_ASAP7_75t_$vt_primary FILLER_ASAP7_75t_$vt_primary \
    DECAPx1_ASAP7_75t_$vt_primary DECAPx2_ASAP7_75t_$vt_primary DECAPx4_ASAP7_75t_$vt_primary \
    DECAPx6_ASAP7_75t_$vt_primary DECAPx10_ASAP7_75t_$vt_primary]
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/eco_after.txt
report_worst_slack -min -digits 1 >> $reports/eco_after.txt

save_stage 6_eco
