# Global and detailed routing of dolina_rfl

source [file join [file dirname [info script]] setup.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set reports [report_dir]

read_kit
read_db [pnr_dir]/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics_model
mark_dont_use
set block [ord::get_db_block]

# Scan enable stays free, as in placement
unset_case_analysis [get_ports scan_en]

# Layers
# Signals and clocks stay on M2 to M7. The M7 track grid already lacks every third track,
# so the router never uses the top level's tracks; the check after detailed routing
# confirms it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
set summary $reports/route_global.txt
file delete $summary
foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
} {
    tee -file $summary -append $command
}

# Repair against global route parasitics
# Hold repair gets the kit's delay cells, as after the tree.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0 -max_passes 20 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_$vt_primary]
repair_timing -hold -hold_margin 6 -max_buffer_percent 20 -verbose
mark_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format end}
    {report_checks -path_delay min -group_path_count 5 -format end}
} {
    tee -file $summary -append $command
}
tee -file $reports/route_global_paths.txt \
    {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
tee -file $reports/route_global_paths.txt -append {report_checks -path_delay min -digits 1}
save_stage 6_global

# Detailed routing starts only near closure
# Detailed routing takes most of an hour at this size, so it runs only when setup is
# within 30 ps at global route and hold is met. global_route above stops the stage on
# any overflow.
set setup_limit [env_or ROUTE_SETUP_LIMIT_PS -30]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $setup_limit || $hold_slack < 0} {
    utl::error FLW 501 [format "global route: setup %.1f ps, hold %.1f ps; detailed routing skipped" \
        $setup_slack $hold_slack]
}

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/route_antennas_global.txt

# Fill
# Fill and decap cells go in before detailed routing, because the decaps have M1
# obstructions that a router working around them respects and a later fill would not.
# Each gap takes fill of its neighbours' flavour, so every flavour in use is listed.
set fill_cells {}
foreach vt [concat $vt_flavours R] {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $reports/route_maze.log \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $reports/route_antennas.txt

save_stage 6_route

# Top-level M7 tracks
# No M7 wire, via or patch of the block may cover a track of the top level. The routed
# nets are read back from a DEF, since the database's wire shapes are not reachable from
# Tcl.
source [file join [file dirname [info script]] reserved_tracks.tcl]
set check_def [pnr_dir]/6_route_tracks.def
write_def $check_def
set blocked [::reserved_tracks::shapes $check_def]
file delete $check_def
foreach item [lrange $blocked 0 9] {
    puts "M7 shape on a top-level track: $item"
}
puts "M7 wires and vias on the top level's tracks: [llength $blocked]"
if {[llength $blocked]} {
    utl::error FLW 502 "[llength $blocked] M7 wires or vias cover the top level's tracks"
}
