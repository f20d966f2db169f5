# Floorplan and scan targets held against a placed or final database and the flow settings

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set build [file normalize [setting BUILD_DIR $root/build]]
set stage [setting CHECK_STAGE place]
set start_db [setting CHECK_START_DB $build/pnr/2_floorplan.odb]
set placed_db [setting CHECK_DB $build/pnr/4_place.odb]
set settings [setting CHECK_SETTINGS [list $root/flow/floorplan.tcl $root/flow/place.tcl \
    $root/flow/cts.tcl $root/flow/route.tcl]]

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Flow settings
# Macro orientations come from the band plan, routing layers from every
# set_routing_layers in the stage scripts.
foreach file $settings {
    if {![file exists $file]} {
        result 0 "settings file $file exists"
        continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {set band_plan \{([^\}]*(\{[^\}]*\}[^\}]*)*)\}} $text -> plan]} {
        set orients [regexp -all -inline {\{\d+ \w+ (\w+)\}} $plan]
        set wrong {}
        foreach {match orient} $orients {
            if {$orient ni {R0 MY}} {
                lappend wrong $orient
            }
        }
        result [expr {[llength $orients] == 20 && [llength $wrong] == 0}] \
            "band plan in [file tail $file]: [expr {[llength $orients] / 2}] macro columns at R0 or MY $wrong"
    }
    foreach line [regexp -all -inline {set_routing_layers[^\n]*} $text] {
        foreach {match kind low high} [regexp -all -inline -- {-(signal|clock) M(\d)-M(\d)} $line] {
            result [expr {$low >= 1 && $high <= 7}] "$kind routing layers M$low-M$high in [file tail $file]"
        }
    }
}

# Starting utilization and outline
foreach file [list $start_db $placed_db] {
    if {![file exists $file]} {
        result 0 "database $file exists"
        exit 1
    }
}
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set dbu [[$start getTech] getDbUnitsPerMicron]
set block [[$start getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# Whole rows and sites hold the outline to about one row's share of the core (0.17%)
set utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($utilization - 50.0) <= 0.2}] [format "starting utilization %.2f%% (50%% +- 0.2)" $utilization]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 1.4) <= 0.01}] [format "die width to height %.3f (1.4 +- 0.01)" $ratio]

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Five SRAMs a lane: three offset windows, a leaf window and a staging buffer
set design [setting DESIGN dolina_rfl]
set lanes [dict get {dolina_rfl 3 dolina_rfl4 4} $design]
set block_prefix [dict get {dolina_rfl {} dolina_rfl4 u_rfl.} $design]
set expected_macros [expr {5 * $lanes + 1}]
result [expr {[llength $macros] == $expected_macros}] \
    "[llength $macros] macros ([expr {5 * $lanes}] SRAMs for $lanes lanes and the sensor)"
set turned {}
set loose {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend turned "$name [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose $name
    }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid} {
        result 0 "$name inside the core and on the grid"
    }
}
result [expr {[llength $turned] == 0}] "macros at R0 or MY [lrange $turned 0 4]"
result [expr {[llength $loose] == 0}] "macros fixed [lrange $loose 0 4]"
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Threshold voltage mix
# Standard cells only: macros, taps, fill and decap are left out of the count.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
result [expr {$cells > 0 && $slvt_share <= 35.0}] \
    [format "SLVT share %.1f%% of %d cells, 35%% at most" $slvt_share $cells]

# Sensor halo and position
set sensor [$block findInst ${block_prefix}u_sensor]
set sensor_box [$sensor getBBox]
set halo [expr {round(3.0 * $dbu)}]
set keep_out [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
    [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
set intruders {}
set lane_x 0.0
set lane_y 0.0
set lane_cells 0
foreach inst [$block getInsts] {
    if {$inst eq $sensor || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $keep_out 0] && [$box xMin] < [lindex $keep_out 2]
        && [$box yMax] > [lindex $keep_out 1] && [$box yMin] < [lindex $keep_out 3]} {
        lappend intruders [$inst getName]
    }
    if {![[$inst getMaster] isBlock] && [string match "${block_prefix}gen_lane*u_lane.*" [string map {\\ {}} [$inst getName]]]} {
        set lane_x [expr {$lane_x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
        set lane_y [expr {$lane_y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
        incr lane_cells
    }
}
result [expr {[llength $intruders] == 0}] "no instance within the sensor's 3 um halo [lrange $intruders 0 4]"
if {$stage ne "floorplan"} {
    if {$lane_cells == 0} {
        result 0 "lane logic found"
    } else {
        set distance [expr {hypot($lane_x / $lane_cells - [um [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0}]],
                                  $lane_y / $lane_cells - [um [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0}]])}]
        result [expr {$distance <= 30.0}] [format "sensor %.1f um from the lane logic's centroid (%.1f, %.1f), 30 at most" \
            $distance [expr {$lane_x / $lane_cells}] [expr {$lane_y / $lane_cells}]]
    }
}

# Pin sides
set sides {
    west  {s_axis_*}
    east  {m_axis_*}
    north {ring_* ref_clk ref_rst_n}
    south {core_clk core_rst_n scan_* test_mode}
}
set misplaced {}
set unlisted {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    if {$want eq ""} {
        lappend unlisted $name
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict set pin_layers $layer 1
            set at [expr {
                [$box xMin] <= [$die xMin] ? "west" :
                [$box xMax] >= [$die xMax] ? "east" :
                [$box yMax] >= [$die yMax] ? "north" :
                [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            if {$at ne $want} {
                lappend misplaced "$name ($at)"
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] "signal pins on their sides [lrange $misplaced 0 4]"
result [expr {[llength $unlisted] == 0}] "every signal pin has a side [lrange $unlisted 0 4]"
set high_pins {}
foreach layer [dict keys $pin_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
        lappend high_pins $layer
    }
}
result [expr {[llength $high_pins] == 0}] "signal pins on M1-M7 ([dict keys $pin_layers])"

# Reserved M7 tracks
# The top level owns M7 tracks at 0.016 + 0.064 * (3n + 2) um; the block keeps no track,
# strap or signal wire there.
set track_offset [expr {round(0.016 * $dbu)}]
set track_pitch [expr {round(0.064 * $dbu)}]
proc reserved {x} {
    set index [expr {round(double($x - $::track_offset) / $::track_pitch)}]
    return [expr {$x - $::track_offset == $::track_pitch * $index && $index % 3 == 2}]
}
set m7 [$tech findLayer M7]
set track_grid [$block findTrackGrid $m7]
set bad_tracks 0
set track_count 0
if {$track_grid ne "NULL"} {
    foreach x [$track_grid getGridX] {
        incr track_count
        if {[reserved $x]} {
            incr bad_tracks
        }
    }
}
result [expr {$track_count > 0 && $bad_tracks == 0}] "M7 tracks: $track_count kept, $bad_tracks on reserved positions"
set half_width [expr {[$m7 getWidth] / 2}]
set bad_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} {
                continue
            }
            set first [expr {int(ceil(double([$box xMin] - $track_offset - $half_width) / $track_pitch))}]
            for {set index $first} {$track_offset + $track_pitch * $index - $half_width < [$box xMax]} {incr index} {
                if {$index % 3 == 2} {
                    lappend bad_wires "[$net getName] at [um [$box xMin]]"
                    break
                }
            }
        }
    }
}
result [expr {[llength $bad_wires] == 0}] "no M7 strap on a reserved track [lrange $bad_wires 0 4]"

# Sensor supply
set vdd [$block findNet VDD]
set vdds [$block findNet VDDS]
if {$stage ne "floorplan"} {
    result [expr {$vdds ne "NULL" && $vdds ne $vdd}] "VDDS is a net of its own"
}
if {$vdds ne "NULL"} {
    set sensor_term [$sensor findITerm VDDS]
    result [expr {$sensor_term ne "NULL" && [$sensor_term getNet] eq $vdds}] "sensor VDDS pin on VDDS"
    set others {}
    foreach iterm [$vdds getITerms] {
        if {[$iterm getInst] ne $sensor} {
            lappend others [[$iterm getInst] getName]
        }
    }
    result [expr {[llength $others] == 0}] "nothing but the sensor on VDDS [lrange $others 0 4]"
    set cut_out {}
    foreach swire [$vdd getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > [$sensor_box xMin] && [$box xMin] < [$sensor_box xMax]
                && [$box yMax] > [$sensor_box yMin] && [$box yMin] < [$sensor_box yMax]} {
                lappend cut_out [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            }
        }
    }
    result [expr {[llength $cut_out] == 0}] "no VDD grid over the sensor [lsort -unique $cut_out]"
    set vdds_layers {}
    foreach swire [$vdds getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set vdds_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    result [expr {"M8" in [dict keys $vdds_layers] && "M9" in [dict keys $vdds_layers]}] \
        "VDDS straps on M8 and M9 ([dict keys $vdds_layers])"
}

# Scan chains
# A chain is followed from its scan_in port through each scan flop's SI and output; once
# scan exists there are 8 chains within 5% of each other in length.
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|DLL|HB)} $master]} {
            lappend found [list pass $inst]
        }
    }
    return $found
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    result [expr {$stage eq "floorplan" || [setting CHECK_SCAN 0] == 0}] "no scan flops yet, chains not checked"
} else {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set visited [dict create]
        set frontier {}
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            set frontier [list [$port getNet]]
        }
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach item [next_flops $net] {
                lassign $item kind inst
                if {[dict exists $visited [$inst getName]]} {
                    continue
                }
                dict set visited [$inst getName] 1
                if {$kind eq "flop"} {
                    incr length
                }
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend frontier $out
                }
            }
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
        "8 scan chains of $lengths flops, within 5%"
    result [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] \
        "every scan flop on a chain ([tcl::mathop::+ {*}$lengths] of $scan_flops)"
}

puts "$failures failed"
exit [expr {$failures > 0}]
