# Power grid: VDD and VSS mesh up to M9, and the sensor's own VDDS

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db [pnr_dir]/2_floorplan.odb
set block [ord::get_db_block]
set sensor [$block findInst ${block_prefix}u_sensor]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern "^[string map {. \\.} $block_prefix]u_sensor\$" -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# Cell grid
# The straps come from the drop budget in the specification (Power grid). M7 straps are
# one track wide on both of the block's tracks in every group of three (VDD on the first,
# VSS on the second), so the top level's track stays free and M7 carries current no more
# than 5 um to an M8 strap. Signals keep M2 to M6, which held all but 2.7 mm of the
# block's wire with the first grid. M8 and M9 straps are 2.0 um wide, the widest that the
# DRC deck allows (M8.W.5, M9.W.5), on the bump lattice's 10 um strap pitch (setup.tcl).
# VSS takes the straps nearest the west and south edges, over the level 0 windows, which
# VDD's straps 5 um further in also reach.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr {0.016 + 0.192 * ceil(($core_x + 1.0) / 0.192) - $core_x}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 0.192 -offset $m7_offset \
    -nets {VDD VSS}
set top_spacing [expr {$strap_pitch / 2 - 2.0}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing $top_spacing -pitch $strap_pitch -offset $strap_offset \
    -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing $top_spacing -pitch $strap_pitch -offset $strap_offset \
    -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array stands 34 nm apart against the rule's 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The M5 straps cross the macros' M4 supply bars, which run the full macro width.
define_pdn_grid -name sram -macro -cells {fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Sensor grid
# The cell grid stops at the sensor's halo. Inside it, M8 straps lie over the sensor's M6
# supply bars, found from its abstract, with their own via stacks, and one M9 strap over
# the sensor carries VDDS from its bump, beside one for VSS.
proc sensor_bars {inst} {
    set bars {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend bars [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [$mterm getName]]
                }
            }
        }
    }
    return [lsort -real -index 0 $bars]
}
set bars [sensor_bars $sensor]
lassign [lindex $bars 0] first_low first_high first_net
lassign [lindex $bars 1] second_low second_high second_net
set bar_width [expr {$first_high - $first_low}]
set bar_pitch [expr {2 * ($second_low - $first_low)}]
set bar_spacing [expr {$second_low - $first_high}]
set sensor_width [ord::dbu_to_microns [[$sensor getMaster] getWidth]]
define_pdn_grid -name sensor -macro -instances "^[$sensor getName]\$" -halo {3.0 3.0 3.0 3.0} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M8 -width $bar_width -spacing $bar_spacing -pitch $bar_pitch \
    -offset [expr {$first_low + $bar_width / 2}] -nets [list $first_net $second_net]
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing [expr {$sensor_width / 2 - 1.6}] \
    -pitch $sensor_width -offset [expr {$sensor_width / 4}] -nets {VDDS VSS}
# M7 straps on the cell grid's two block tracks join the bars to the M8 straps; a stacked via
# from M6 to M8 would leave an M7 pad as wide as the bar (M7.W.2) and V6 cuts 34 nm apart
set sensor_x [ord::dbu_to_microns [[$sensor getBBox] xMin]]
set sensor_m7_offset [expr {0.016 + 0.192 * ceil($sensor_x / 0.192) - $sensor_x}]
add_pdn_stripe -grid sensor -layer M7 -width 0.032 -spacing 0.032 -pitch 0.192 -offset $sensor_m7_offset \
    -nets [list $first_net $second_net]
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# Cell grid cut-out
# pdngen leaves the cell grid's M6 straps running across the sensor between its supply
# bars, so every cell-grid shape from M5 up is cut back to the edge of the sensor's halo.
set halo_dbu [ord::microns_to_dbu 3.0]
set sensor_bbox [$sensor getBBox]
set cut_x0 [expr {[$sensor_bbox xMin] - $halo_dbu}]
set cut_y0 [expr {[$sensor_bbox yMin] - $halo_dbu}]
set cut_x1 [expr {[$sensor_bbox xMax] + $halo_dbu}]
set cut_y1 [expr {[$sensor_bbox yMax] + $halo_dbu}]
set cut_count 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1
                || [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} {
                continue
            }
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] < 5} {
                continue
            }
            # Shapes wholly inside the halo belong to the sensor grid
            if {[$box xMin] >= $cut_x0 && [$box xMax] <= $cut_x1
                && [$box yMin] >= $cut_y0 && [$box yMax] <= $cut_y1} {
                continue
            }
            set type [$box getWireShapeType]
            set pieces {}
            if {[$box getDX] >= [$box getDY]} {
                lappend pieces [list [$box xMin] [$box yMin] [expr {min([$box xMax], $cut_x0)}] [$box yMax]]
                lappend pieces [list [expr {max([$box xMin], $cut_x1)}] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], $cut_y0)}]]
                lappend pieces [list [$box xMin] [expr {max([$box yMin], $cut_y1)}] [$box xMax] [$box yMax]]
            }
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {$x1 > $x0 && $y1 > $y0} {
                    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
                }
            }
            incr cut_count
        }
    }
}
puts "Cut $cut_count cell-grid shapes at the sensor's halo"

# Sensor ground link
# Each M8 VSS strap over the sensor is carried out of the cut-out to the nearest M9 VSS
# strap of the cell grid, and joined to it with the via array of the VDDS crossing. A link
# that would pass within 1.0 um of a VDD M8 strap (the spacing of wide M8) is left out,
# since the sensor's M9 VSS strap already joins all of its VSS straps.
proc um_box {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set sensor_box [um_box [$sensor getBBox]]
lassign $sensor_box sensor_x0 sensor_y0 sensor_x1 sensor_y1
set v8_via NULL
foreach swire [[$block findNet VDDS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL"
            && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
            set v8_via [$box getBlockVia]
        }
    }
}
set vss [$block findNet VSS]
set ground_columns {}
set sensor_straps {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        lassign [um_box $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9" && ($x1 < $sensor_x0 || $x0 > $sensor_x1)} {
            lappend ground_columns [list $x0 $x1 $y0 $y1]
        } elseif {$layer eq "M8" && $x0 >= $sensor_x0 - 0.1 && $x1 <= $sensor_x1 + 0.1
                  && $y0 >= $sensor_y0 && $y1 <= $sensor_y1} {
            lappend sensor_straps [list $x0 $x1 $y0 $y1 $swire]
        }
    }
}
if {$v8_via eq "NULL" || [llength $sensor_straps] == 0 || [llength $ground_columns] == 0} {
    utl::error FLW 202 "no M8 VSS strap, M9 VSS strap or V8 array found for the sensor ground link"
}
set power_m8 {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            lappend power_m8 [um_box $box]
        }
    }
}
set links 0
foreach strap $sensor_straps {
    lassign $strap x0 x1 y0 y1 swire
    set best {}
    foreach column $ground_columns {
        lassign $column column_x0 column_x1 column_y0 column_y1
        if {$column_y0 > $y0 || $column_y1 < $y1} {
            continue
        }
        set distance [expr {$column_x0 > $x1 ? $column_x0 - $x1 : $x0 - $column_x1}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $column_x0 $column_x1]
        }
    }
    lassign $best distance column_x0 column_x1
    set link_x0 [expr {min($x0, $column_x0)}]
    set link_x1 [expr {max($x1, $column_x1)}]
    set clear 1
    foreach shape $power_m8 {
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1
        if {$shape_x0 < $link_x1 + 1.0 && $shape_x1 > $link_x0 - 1.0
            && $shape_y0 < $y1 + 1.0 && $shape_y1 > $y0 - 1.0} {
            set clear 0
        }
    }
    if {!$clear} {
        puts [format "Sensor VSS strap at y %.2f left unlinked beside a VDD M8 strap" $y0]
        continue
    }
    incr links
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] \
        [ord::microns_to_dbu $link_x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $link_x1] [ord::microns_to_dbu $y1] STRIPE
    # Where the link lands on a cell-grid M8 VSS strap, that strap's own V8 array already
    # joins the column, and a second array over it would break the V8 spacing rule
    set joined 0
    foreach vss_swire [$vss getSWires] {
        foreach box [$vss_swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
                lassign [um_box $box] via_x0 via_y0 via_x1 via_y1
                if {$via_x0 < $column_x1 && $via_x1 > $column_x0 && $via_y0 < $y1 && $via_y1 > $y0} {
                    set joined 1
                }
            }
        }
    }
    if {$joined} {
        puts [format "Sensor VSS strap at y %.2f joined to the M9 VSS strap at x %.2f through its V8 array" $y0 $column_x0]
        continue
    }
    odb::dbSBox_create $swire $v8_via \
        [ord::microns_to_dbu [expr {($column_x0 + $column_x1) / 2}]] \
        [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]] STRIPE
    puts [format "Sensor VSS strap at y %.2f joined to the M9 VSS strap at x %.2f" $y0 $column_x0]
}
if {$links == 0} {
    utl::error FLW 203 "every sensor VSS link would pass beside a VDD M8 strap"
}

# The sensor grid's M9 VSS strap stands in the cut-away stretch of a cell-grid VSS column
# (the sensor sits on a free bump site in an odd column), so it is carried north and south
# to meet that column's cut ends. That gives the sensor's 3 mA a path of its own on M9.
set m9 [[ord::get_db_tech] findLayer M9]
set column_pieces {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lassign [um_box $box] x0 y0 x1 y1
            if {$y1 <= $sensor_y0 || $y0 >= $sensor_y1} {
                lappend column_pieces [list $x0 $x1 $y0 $y1]
            }
        }
    }
}
set bridges 0
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
        }
        lassign [um_box $box] x0 y0 x1 y1
        if {$x0 < $sensor_x0 || $x1 > $sensor_x1 || $y0 < $sensor_y0 - 0.01 || $y1 > $sensor_y1 + 0.01} {
            continue
        }
        set centre [expr {($x0 + $x1) / 2}]
        set below ""
        set above ""
        foreach column $column_pieces {
            lassign $column column_x0 column_x1 column_y0 column_y1
            if {$centre < $column_x0 || $centre > $column_x1} {
                continue
            }
            if {$column_y1 <= $y0 && ($below eq "" || $column_y1 > $below)} {
                set below $column_y1
            }
            if {$column_y0 >= $y1 && ($above eq "" || $column_y0 < $above)} {
                set above $column_y0
            }
        }
        foreach {from to} [list $below $y0 $y1 $above] {
            if {$from eq "" || $to eq ""} {
                continue
            }
            odb::dbSBox_create $swire $m9 [ord::microns_to_dbu $x0] [ord::microns_to_dbu $from] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $to] STRIPE
            incr bridges
        }
    }
}
if {$bridges == 0} {
    utl::error FLW 204 "the sensor's M9 VSS strap lines up with no cell-grid VSS column"
}
puts "Sensor M9 VSS strap joined to its column at $bridges ends"

# M7 strap ends
# pdngen trims each M7 strap to its last via, so a strap that ends under the top M8 strap ends
# at that strap's edge, 9 nm past the V7 cuts. The deck wants 11 nm of M7 beyond a cut on two
# opposite sides (V7.M7.EN.1), and the strap is no wider than the cut, so such an end is
# carried 24 nm further.
set m7_pitch [ord::microns_to_dbu 0.192]
set v7_edges [dict create]
foreach net_name {VDD VSS VDDS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
                set column [expr {([$box xMin] + [$box xMax]) / 2 / $m7_pitch}]
                dict lappend v7_edges $net_name,$column [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set m7 [[ord::get_db_tech] findLayer M7]
set m7_extension [ord::microns_to_dbu 0.024]
set extended 0
foreach net_name {VDD VSS VDDS} {
    if {![llength [dict keys $v7_edges $net_name,*]]} {
        utl::error FLW 205 "no V7 array on $net_name"
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} {
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set new_y0 $y0
            set new_y1 $y1
            set column [expr {($x0 + $x1) / 2 / $m7_pitch}]
            set nearby {}
            foreach key [list $net_name,[expr {$column - 1}] $net_name,$column $net_name,[expr {$column + 1}]] {
                if {[dict exists $v7_edges $key]} {
                    lappend nearby {*}[dict get $v7_edges $key]
                }
            }
            foreach via $nearby {
                lassign $via via_x0 via_x1 via_y0 via_y1
                if {$via_x0 >= $x1 || $via_x1 <= $x0} {
                    continue
                }
                if {$via_y1 == $y1} {
                    set new_y1 [expr {$y1 + $m7_extension}]
                }
                if {$via_y0 == $y0} {
                    set new_y0 [expr {$y0 - $m7_extension}]
                }
            }
            if {$new_y0 != $y0 || $new_y1 != $y1} {
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $m7 $x0 $new_y0 $x1 $new_y1 $type
                incr extended
            }
        }
    }
}
puts "Carried $extended M7 strap ends past their last V7 array"

# Sensor supply pin
# pdngen makes block pins only for the cell grid, so the VDDS strap on M9 becomes the
# VDDS pin here, where the top level drops its bump.
set vdds [$block findNet VDDS]
$vdds setSpecial
set vdds_term [odb::dbBTerm_create $vdds VDDS]
$vdds_term setSigType POWER
$vdds_term setIoType INOUT
foreach swire [$vdds getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            set vdds_pin [odb::dbBPin_create $vdds_term]
            odb::dbBox_create $vdds_pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $vdds_pin setPlacementStatus FIRM
        }
    }
}

# Supply checks
# A supply with a floating shape or pin stops the flow here; the grid is kept for a look.
foreach net {VDD VSS VDDS} {
    if {[catch {check_power_grid -net $net} message]} {
        write_db [pnr_dir]/3_pdn-failed.odb
        utl::error FLW 201 "supply $net is not fully connected: $message"
    }
}

save_stage 3_pdn
