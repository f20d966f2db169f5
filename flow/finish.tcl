# Final database, DEF, parasitics and GDS

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_session.tcl]

set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
set pnr [pnr_dir]

# Nets rerouted by name
# Sign-off's deck judges via corners that the router does not see. The nets at such a marker are
# listed in eco/DESIGN_reroute.txt, one "net:NAME" with the marker each, and lose their wires and
# are routed again in a session of their own before the final database is written.
set source_db $pnr/6_clock.odb
set reroute_list $project_root/eco/${design}_reroute.txt
if {[file exists $reroute_list]} {
    route_in_session $source_db $pnr/6_reroute.odb [report_dir]/reroute_drc.rpt [report_dir]/reroute $reroute_list
    set source_db $pnr/6_reroute.odb
}

read_kit
read_db $source_db
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics_model

# Grid vias over the sensor cut-out
# The power grid cuts the cell grid's straps back to the sensor's halo, but keeps their vias.
# Where a strap only grazes the halo, pdngen's M6 to M7 arrays stay behind over its removed
# part with nothing under them, and their lone M6 pads form bent M6 shapes (M6.AUX.3). A grid
# via beside the halo that has no strap of its net on one of its layers from M5 up is
# therefore removed. Vias inside the halo land on the sensor's own bars, and M4 is only a
# step of the stacks down to the rails, so neither is judged.
set block [ord::get_db_block]
set sensor_box [[$block findInst ${block_prefix}u_sensor] getBBox]
set halo [ord::microns_to_dbu 3.0]
set keep_out [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
    [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
set margin [ord::microns_to_dbu 5.0]
set region [list [expr {[$sensor_box xMin] - $margin}] [expr {[$sensor_box yMin] - $margin}] \
    [expr {[$sensor_box xMax] + $margin}] [expr {[$sensor_box yMax] + $margin}]]

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set removed_vias 0
foreach net_name {VDD VSS} {
    set straps {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box {*}$region]} {
                continue
            }
            if {[$box isVia]} {
                lappend vias $box
            } else {
                lappend straps $box
            }
        }
    }
    foreach via $vias {
        lassign $keep_out x0 y0 x1 y1
        if {[$via xMin] >= $x0 && [$via yMin] >= $y0 && [$via xMax] <= $x1 && [$via yMax] <= $y1} {
            continue
        }
        set master [$via getBlockVia]
        if {$master eq "NULL"} {
            set master [$via getTechVia]
        }
        set landed 1
        foreach layer [list [$master getBottomLayer] [$master getTopLayer]] {
            if {[$layer getRoutingLevel] < 5} {
                continue
            }
            set found 0
            foreach strap $straps {
                if {[$strap getTechLayer] eq $layer && [overlaps $strap [$via xMin] [$via yMin] [$via xMax] [$via yMax]]} {
                    set found 1
                    break
                }
            }
            set landed [expr {$landed && $found}]
        }
        if {!$landed} {
            odb::dbSBox_destroy $via
            incr removed_vias
        }
    }
}
puts "Removed $removed_vias grid vias without a strap beside the sensor's halo"

# Nets named like a cell
# The SPEF's name map holds nets and cells in one list, so a net that bears a cell's name has its
# inner nodes read as that cell's pins and loses its parasitics in every timer. The ECO's delay
# chains name each net after its buffer, so such a net takes the suffix _net here.
set renamed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} {
        set name [$net getName]
        if {![$net rename ${name}_net]} {
            utl::error FLW 601 "finish: net $name not renamed"
        }
        incr renamed
    }
}
puts "Renamed $renamed nets that bore a cell's name"

# Database and DEF
# They are written before extraction, which drops the router's patches.
write_db $pnr/6_final.odb
write_def $pnr/6_final.def

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr/6_final.spef

# Build dates
# The SPEF's date line and the GDS timestamps would make two builds of one commit differ, so
# both take the commit's time (SOURCE_DATE_EPOCH, set by make) or none.
set epoch [env_or SOURCE_DATE_EPOCH 0]
set spef_text [read [set handle [open $pnr/6_final.spef r]]]
close $handle
regsub -line {^\*DATE .*$} $spef_text "*DATE \"[clock format $epoch -format {%H:%M:%S %A %B %d, %Y} -gmt 1]\"" spef_text
set handle [open $pnr/6_final.spef w]
puts -nonewline $handle $spef_text
close $handle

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
set gds_files [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]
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

# The stream writer stamps the time of day into the library and every cell
exec $::env(PYTHON_EXE) -c [join {
    "import sys, klayout.db as db"
    "layout = db.Layout()"
    "layout.read(sys.argv[1])"
    "options = db.SaveLayoutOptions()"
    "options.gds2_write_timestamps = False"
    "layout.write(sys.argv[1], options)"
} "\n"] $pnr/6_final.gds >@ stdout 2>@ stderr
