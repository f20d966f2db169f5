# Floorplan: outline, macro bands, sensor, keep-outs, taps and pins

source [file join [file dirname [info script]] setup.tcl]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# Netlist and constraints
read_kit
read_verilog [env_or NETLIST $build_dir/synth/$design.v]
link_design $design
set block [ord::get_db_block]

# A warning while the SDC is read (usually a name that matches nothing) or an
# unconstrained endpoint stops the flow here, before any placement time is spent.
# Placement reads the SDC again after the scan swap and checks it once more.
set sdc_func [file normalize [env_or SDC_FUNC $project_root/constraints/func.sdc]]
read_checked_sdc $sdc_func
check_constraints func

# Outline
# Each configuration's outline is fixed in whole sites and rows, and holds the cells, taps
# and macros of its netlist at 50% in a die of 1:1.4 to the grid: the block's 4,204 sites by
# 596 rows (227.016 x 160.92 um) since RTL freeze, the derivative's 4,806 by 682
# (259.524 x 184.14 um). The share that the netlist's cells and macros take is printed, and
# the floorplan check holds the starting utilization, taps included, once the taps stand.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [dict get {dolina_rfl {4204 596} dolina_rfl4 {4806 682}} $design] sites rows
set site_width 0.054
set row_height 0.270
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f%% used" $cell_area $macro_area \
    [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros by lane and window
proc lane_macro {lane unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq "${::block_prefix}gen_lane\[$lane\].u_lane.u_$unit.u_macro"} {
            return $inst
        }
    }
    utl::error FLW 101 "no macro for lane $lane, $unit"
}

proc signal_pins {inst} {
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Band plan
# Each band runs west to east: window pairs face to face (MY then R0) across a shared pin
# channel, with the backs of neighbouring pairs abutting, then the two staging buffers
# facing each other across the packer channel. Lanes 2 and 3 repeat lanes 0 and 1 in the
# south band, so a three-lane build leaves lane 3's places to the cells.
set band_plan {
    {0 offset0 MY} channel {0 offset1 R0}
    {0 offset2 MY} channel {0 leaf R0}
    {1 offset0 MY} channel {1 offset1 R0}
    {1 offset2 MY} channel {1 leaf R0}
    {0 staging MY} channel {1 staging R0}
}

# Channel widths
# A pin escaping a channel needs about one vertical M3 or M5 track once cells and straps
# have taken half of them, so 0.04 um a pin, and 8 um at least for the hold buffers
# that the macro inputs need. A gap that no pin faces (a back at the core edge) is closed.
set um_per_pin 0.04
set min_channel 8.0
set band_width 0.0
set channels [list 0 0]
set channel_index 0
foreach entry $band_plan {
    if {$entry eq "channel"} {
        incr channel_index
        lappend channels 0
        continue
    }
    lassign $entry lane unit orient
    set inst [lane_macro $lane $unit]
    set pins [signal_pins $inst]
    set side [expr {$orient eq "R0" ? $channel_index : $channel_index + 1}]
    lset channels $side [expr {[lindex $channels $side] + $pins}]
    set band_width [expr {$band_width + [dbu [[$inst getMaster] getWidth]]}]
}

# The last entry opens on the east margin, not on a channel
set east_pins [lindex $channels end]
set channels [lrange $channels 0 end-1]
set channel_widths {}
foreach pins $channels {
    set width [expr {$pins == 0 ? 0.0 : max($min_channel, $pins * $um_per_pin)}]
    lappend channel_widths $width
    set band_width [expr {$band_width + $width}]
}
set east_margin [expr {$east_pins == 0 ? 0.0 : max($min_channel, $east_pins * $um_per_pin)}]
set band_width [expr {$band_width + $east_margin}]
puts "Channel widths (um): [lmap width $channel_widths {format %.1f $width}]"

if {$band_width > $core_width} {
    utl::error FLW 103 [format "the macro band needs %.3f um, the core is %.3f um wide" $band_width $core_width]
}
puts [format "Core %d sites by %d rows, band %.3f um" $sites $rows $band_width]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site

# Tracks
# Every third M7 track belongs to the top level's buses, so the block gets two
# patterns at three times the pitch and the tracks at 0.144 + n * 0.192 stay empty.
set track_file [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $track_file] \n] {
    if {[string trim $line] ne "" && ![string match "make_tracks M7 *" $line]} {
        eval $line
    }
}
close $track_file
make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064

# Macro bands
# place_macro snaps the macro pins onto the M4 tracks, which can push a macro that is
# flush with the core edge just past it, so such a macro steps back by a track.
proc place_inside_core {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - 0.048}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + 0.048}]
        } elseif {[$box xMin] < [$core xMin]} {
            set x [expr {$x + 0.054}]
        } elseif {[$box xMax] > [$core xMax]} {
            set x [expr {$x - 0.054}]
        } else {
            $inst setPlacementStatus FIRM
            return
        }
    }
    utl::error FLW 102 "[$inst getName] does not fit inside the core"
}

set core [$block getCoreArea]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set core_top [dbu [$core yMax]]
set packer_channel {}
set x [expr {$core_x + [lindex $channel_widths 0]}]
set channel_index 0
foreach entry $band_plan {
    if {$entry eq "channel"} {
        incr channel_index
        set channel_start $x
        set x [expr {$x + [lindex $channel_widths $channel_index]}]
        if {$channel_index == [llength $channel_widths] - 1} {
            set packer_channel [list $channel_start $x]
        }
        continue
    }
    lassign $entry lane unit orient
    foreach band_lane [list $lane [expr {$lane + 2}]] {
        if {$band_lane >= $lanes} {
            continue
        }
        set inst [lane_macro $band_lane $unit]
        set height [dbu [[$inst getMaster] getHeight]]
        if {$band_lane < 2} {
            set y [expr {$core_top - $height}]
        } else {
            set y $core_y
        }
        place_inside_core $inst $x $y $orient
    }
    set x [expr {$x + [dbu [[[lane_macro $lane $unit] getMaster] getWidth]]}]
}

# Channel keep-outs
# Cells stay out of the narrow window channels so that the macro pins can escape, but
# the resizer may still put hold and repair buffers there. The packer channel is left
# open for the packers.
set channel_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend channel_edges [list [dbu [$box xMin]] [dbu [$box xMax]] [dbu [$box yMin]] [dbu [$box yMax]]]
    }
}
set north_floor $core_top
set south_ceiling $core_y
foreach edge $channel_edges {
    lassign $edge x_min x_max y_min y_max
    if {$y_min > ($core_y + $core_top) / 2} {
        set north_floor [expr {min($north_floor, $y_min)}]
    } else {
        set south_ceiling [expr {max($south_ceiling, $y_max)}]
    }
}
# A three-lane build has no lane 3 macros in the south band, so only channels beside a
# south macro are kept free.
proc south_channel_used {channel_min channel_max} {
    foreach edge $::channel_edges {
        lassign $edge x_min x_max y_min y_max
        if {$y_min > ($::core_y + $::core_top) / 2} {
            continue
        }
        if {abs($x_max - $channel_min) < 1.0 || abs($x_min - $channel_max) < 1.0} {
            return 1
        }
    }
    return 0
}

set x $core_x
set channel_index 0
foreach entry [concat channel $band_plan] {
    if {$entry eq "channel"} {
        set width [lindex $channel_widths $channel_index]
        if {$channel_index < [llength $channel_widths] - 1 && $width > 0} {
            create_blockage -soft -region [list $x $north_floor [expr {$x + $width}] $core_top]
            if {[south_channel_used $x [expr {$x + $width}]]} {
                create_blockage -soft -region [list $x $core_y [expr {$x + $width}] $south_ceiling]
            }
        }
        set x [expr {$x + $width}]
        incr channel_index
        continue
    }
    lassign $entry lane unit orient
    set x [expr {$x + [dbu [[[lane_macro $lane $unit] getMaster] getWidth]]}]
}

# Pins
# The streams enter and leave across the middle band, and the north and south pins sit
# over the packer channel, which is the one open corridor through the macro bands.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}
set middle_low [expr {$south_ceiling + 2.0}]
set middle_high [expr {$north_floor - 2.0}]
set corridor_low [expr {[lindex $packer_channel 0] + 2.0}]
set corridor_high [expr {[lindex $packer_channel 1] - 2.0}]
set west_ports [port_names s_axis_*]
set east_ports [port_names m_axis_*]
set north_ports [port_names {ring_* ref_clk ref_rst_n}]
set south_ports [port_names {core_clk core_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $west_ports -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names $east_ports -region right:$middle_low-$middle_high
set_io_pin_constraint -pin_names $north_ports -region top:$corridor_low-$corridor_high
set_io_pin_constraint -pin_names $south_ports -region bottom:$corridor_low-$corridor_high
foreach bus {s_axis_tdata m_axis_tdata m_axis_tkeep m_axis_tuser} {
    set_io_pin_constraint -pin_names [port_names $bus*] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096

# Sensor
# A trial placement finds where the lane logic gathers, and the sensor goes to that
# centroid. For the trial it stands at the centroid of the lane macros' pin edges,
# weighted by their pin counts, and the cells are unplaced again afterwards. Its 3 um
# halo is a hard keep-out.
set sum_x 0.0
set sum_y 0.0
set sum_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sensor_master} {
        continue
    }
    set box [$inst getBBox]
    set edge_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    set pins [signal_pins $inst]
    set sum_x [expr {$sum_x + $pins * [dbu $edge_x]}]
    set sum_y [expr {$sum_y + $pins * [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr sum_pins $pins
}
set sensor [$block findInst ${block_prefix}u_sensor]
set sensor_size [dbu [[$sensor getMaster] getWidth]]
set sensor_x [expr {$sum_x / $sum_pins - $sensor_size / 2.0}]
set sensor_y [expr {$sum_y / $sum_pins - $sensor_size / 2.0}]
place_inside_core $sensor $sensor_x $sensor_y R0

global_placement -density 0.55 -overflow 0.3
set lane_x 0.0
set lane_y 0.0
set lane_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match "${block_prefix}gen_lane*u_lane.*" [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        set lane_x [expr {$lane_x + [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set lane_y [expr {$lane_y + [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr lane_cells
    }
    $inst setPlacementStatus NONE
}
set sensor_halo 3.0
set sensor_x [expr {$lane_x / $lane_cells - $sensor_size / 2.0}]
set sensor_y [expr {$lane_y / $lane_cells - $sensor_size / 2.0}]
set sensor_y [expr {max($sensor_y, $south_ceiling + $sensor_halo + 1.0)}]
set sensor_y [expr {min($sensor_y, $north_floor - $sensor_halo - 1.0 - $sensor_size)}]
puts [format "Lane logic centroid %.2f %.2f um" [expr {$lane_x / $lane_cells}] [expr {$lane_y / $lane_cells}]]

# The VDDS bump must stand on a free site of the bump lattice, so the sensor moves to the
# site nearest its place whose VDDS strap (a quarter of the sensor's width in) runs through
# it. The neighbouring bumps are then 25 um away, outside the halo. In an odd column of the
# lattice the sensor's M9 VSS strap lines up with a cell-grid VSS column, which pdn.tcl
# joins it to.
set best ""
foreach site [bump_sites $block] {
    lassign $site net site_x site_y column
    if {$net ne "free" || $column % 2 == 0} {
        continue
    }
    set x [expr {$site_x - $sensor_size / 4.0}]
    set y [expr {$site_y - $sensor_size / 2.0}]
    if {$y < $south_ceiling + $sensor_halo + 1.0 || $y + $sensor_size > $north_floor - $sensor_halo - 1.0
        || $x < $core_x + $sensor_halo || $x + $sensor_size > [dbu [$core xMax]] - $sensor_halo} {
        continue
    }
    set distance [expr {hypot($x - $sensor_x, $y - $sensor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
    }
}
if {$best eq ""} {
    utl::error FLW 104 "no free bump site for the sensor in the middle band"
}
lassign $best distance sensor_x sensor_y
puts [format "Sensor moved %.2f um to a free bump site" $distance]
place_inside_core $sensor $sensor_x $sensor_y R0
set box [$sensor getBBox]
create_blockage -region [list \
    [expr {[dbu [$box xMin]] - $sensor_halo}] [expr {[dbu [$box yMin]] - $sensor_halo}] \
    [expr {[dbu [$box xMax]] + $sensor_halo}] [expr {[dbu [$box yMax]] + $sensor_halo}]]
puts [format "Sensor at %.2f %.2f um" [dbu [$box xMin]] [dbu [$box yMin]]]

# Rows and taps
# Rows stop 2 um from the SRAMs. The sensor's halo is wider, so the taps and row ends
# that fall inside it are removed again.
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 2 \
    -halo_width_y 2
set keep_out [list \
    [expr {[$box xMin] - [um $sensor_halo]}] [expr {[$box yMin] - [um $sensor_halo]}] \
    [expr {[$box xMax] + [um $sensor_halo]}] [expr {[$box yMax] + [um $sensor_halo]}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set tap [$inst getBBox]
    if {[$tap xMax] > [lindex $keep_out 0] && [$tap xMin] < [lindex $keep_out 2]
        && [$tap yMax] > [lindex $keep_out 1] && [$tap yMin] < [lindex $keep_out 3]} {
        odb::dbInst_destroy $inst
    }
}

# Routing layers
# Signals stay on M2 to M7; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 2_floorplan
