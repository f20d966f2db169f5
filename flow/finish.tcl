# Final database, GDS and hand-off views of dolina_rfl

source [file join [file dirname [info script]] setup.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set views [file normalize $build_dir/views]
file mkdir $views
set pnr [pnr_dir]

# Timing model of one corner
# Each corner's Liberty model is written in a session of its own: with both corners
# loaded, the fast model takes the slow clock-to-output and hides hold at the top.
set view_corner [env_or FINISH_CORNER ""]
if {$view_corner ne ""} {
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $view_corner] {
        read_liberty $lib
    }
    read_db $pnr/6_final.odb
    read_spef $pnr/6_final.spef
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]

    # The SDC's driving cell would go into every arc of the model, the clock port's too,
    # and the top level times its own drivers, so the ports are driven ideally here.
    set_drive 0 [all_inputs]
    write_timing_model -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
    exit
}

read_kit
read_db $pnr/6_eco_drc.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics_model

# Database, netlist and DEF
# They are written before extraction, which drops the router's patches.
write_db $pnr/6_final.odb
write_def $pnr/6_final.def
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v
write_sdc -no_timestamp $views/$design.sdc

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr/6_final.spef
file copy -force $pnr/6_final.spef $views/$design.spef

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Liberty models, one session a corner
foreach corner {slow fast} {
    set ::env(FINISH_CORNER) $corner
    exec openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
}
unset ::env(FINISH_CORNER)

# GDS
# The technology file lists the LEFs relative to the DEF's folder, so it is written there,
# or the streamed GDS would lose its vias. The sensor and the register files have no
# layout in the kit and stay empty cells.
set lyt $pnr/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files $tech_lef {*}[cell_lefs] \
    --reference-dir $pnr \
    --use-relative-paths >@ stdout 2>@ stderr
set gds_files [concat [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*|fakeram.*|thermal_droop_sensor}
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$pnr/6_final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$pnr/6_final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file copy -force $pnr/6_final.gds $views/$design.gds
