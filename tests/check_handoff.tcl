# Hand-off views held against the final netlist, DEF and flat timing

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow reserved_tracks.tcl]

set step [env_or HANDOFF_STEP layout]
set views [file normalize [env_or HANDOFF_VIEWS $build_dir/views]]
set abstract [file normalize [env_or HANDOFF_LEF $views/$design.lef]]
set work [file normalize [env_or HANDOFF_WORK $build_dir/handoff]]
set final_def [pnr_dir]/6_final.def
# The model may read a port up to 5 ps better or 10 ps worse than flat timing
set optimism_ps 5.0
set pessimism_ps 10.0
file mkdir $work

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures ? "HANDOFF CHECK FAIL: $::failures failed" : "HANDOFF CHECK PASS"}]
    exit [expr {$::failures ? 1 : 0}]
}

proc base_name {name} {
    return [regsub {\[\d+\]$} $name {}]
}

# {name {direction width}} of a set of {bit_name direction}
proc port_shapes {bits} {
    set ports [dict create]
    foreach bit $bits {
        lassign $bit name direction
        set base [base_name $name]
        if {[dict exists $ports $base]} {
            lassign [dict get $ports $base] known width
            if {$known ne $direction} {
                set direction mixed
            }
            dict set ports $base [list $direction [incr width]]
        } else {
            dict set ports $base [list $direction 1]
        }
    }
    return $ports
}

proc compare_ports {label expected found} {
    set missing {}
    set differing {}
    dict for {name shape} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $shape} {
            lappend differing "$name ([join $shape] against [join [dict get $found $name]])"
        }
    }
    set extra {}
    dict for {name shape} $found {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    result [expr {![llength $missing] && ![llength $differing] && ![llength $extra]}] \
        "$label: [dict size $found] ports[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $extra] ? ", extra $extra" : ""}][expr {[llength $differing] ? ", differ: [join $differing {, }]" : ""}]"
}

proc abstract_master {} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $::design]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 951 "no $::design in $::abstract"
}

# Flat timing of the block at one corner
if {$step eq "flat"} {
    set corner [env_or HANDOFF_CORNER slow]
    read_lef $tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db [pnr_dir]/6_final.odb
    read_spef [pnr_dir]/6_final.spef
    set ::clock_tree_built 1

    # The SDC's driver stays off the clock ports, as in the views: at the chip the clock tree
    # drives them, and the integration SDC defines each clock at its port.
    set ::clock_drivers {}
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
        set driven {}
        set clocks {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $clock_ports} {
                lappend driven $port
            } else {
                lappend clocks $port
            }
        }
        if {[llength $driven]} {
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
        }
        if {[llength $clocks]} {
            lappend ::clock_drivers [list {*}[lrange $args 0 end-1] $clocks]
        }
    }
    read_sdc $project_root/constraints/func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    # Port slacks, then again with the SDC's clock-port driver for the integration notes
    foreach file [list flat_$corner flat_${corner}_clock_driver] {
        set out [open $work/$file.txt w]
        foreach port [get_ports *] {
            puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
        }
        close $out
        foreach driver $::clock_drivers {
            set_driving_cell {*}$driver
        }
    }
    puts "flat timing at $corner written to $work/flat_$corner.txt"
    exit
}

# The abstract against the netlist and the final DEF
if {$step eq "layout"} {
    read_lef $tech_lef
    read_lef $abstract
    set master [abstract_master]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # Ports of the netlist, the abstract and the timing models
    set handle [open $views/${design}_power.v]
    set text ""
    while {[gets $handle line] >= 0 && ![regexp {^\s*\S+\s+\S+\s*\(\s*\.} $line]} {
        append text $line\n
    }
    close $handle
    set netlist [dict create]
    foreach {all direction msb lsb names} [regexp -all -inline {(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $text] {
        set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
        foreach name [split $names ", "] {
            if {$name ne ""} {
                dict set netlist $name [list $direction $width]
            }
        }
    }
    set bits {}
    foreach mterm [$master getMTerms] {
        lappend bits [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
    set pins [port_shapes $bits]
    compare_ports "abstract pins against the netlist's ports" $netlist $pins

    foreach tag {ss tt ff} {
        set handle [open $views/${design}_$tag.lib]
        set text [read $handle]
        close $handle
        set widths [dict create]
        foreach {all type width} [regexp -all -inline {type \("(\w+)"\) \{\s*base_type : array;\s*data_type : bit;\s*bit_width : (\d+);} $text] {
            dict set widths $type $width
        }
        set model [dict create]
        foreach {all kind name type direction} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{\s*(?:bus_type : (\w+);\s*)?direction : (\w+);} $text] {
            if {$name in {VDD VSS VDDS}} {
                continue
            }
            dict set model $name [list $direction [expr {$type eq "" ? 1 : [dict get $widths $type]}]]
        }
        compare_ports "$tag model's pins against the netlist's signal ports" \
            [dict filter $netlist script {name shape} {expr {$name ni {VDD VSS VDDS}}}] $model
    }

    # Pin places against the final DEF
    set def_db [odb::dbDatabase_create]
    odb::read_lef $def_db $tech_lef
    foreach lef [cell_lefs] {
        odb::read_lef $def_db $lef
    }
    odb::read_def [$def_db getTech] $final_def
    set def_block [[$def_db getChip] getBlock]
    set def_pins [dict create]
    foreach bterm [$def_block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set def_pins [$bterm getName] [lsort $shapes]
    }
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set lef_pins [$mterm getName] [lsort $shapes]
    }
    set moved {}
    dict for {name shapes} $def_pins {
        if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $shapes} {
            lappend moved $name
        }
    }
    result [expr {![llength $moved] && [dict size $lef_pins] == [dict size $def_pins]}] \
        "pin layers and places equal the final DEF's: [dict size $def_pins] pins[expr {[llength $moved] ? ", differ: [lrange $moved 0 9]" : ""}]"
    set die [$def_block getDieArea]
    set width [$master getWidth]
    set height [$master getHeight]
    result [expr {$width == [$die dx] && $height == [$die dy]}] \
        "abstract size [expr {$width / double($units)}] x [expr {$height / double($units)}] um equals the DEF's die"

    # Obstructions
    set covered [dict create]
    set on_track {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr covered $layer [expr {[$box getDX] * [$box getDY]}]
        if {$layer eq "M7"} {
            set spacing [[$box getTechLayer] getSpacing]
            if {[::reserved_tracks::covers [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] $units]} {
                lappend on_track [format "(%.3f %.3f %.3f %.3f)" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($units)}}]]
            }
        }
    }
    set area [expr {double($width) * $height}]
    foreach layer {M1 M2 M3 M4 M5 M6 M8} {
        set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
        result [expr {$share >= 0.99}] [format "%s blocked over %.2f%% of the block" $layer [expr {100 * $share}]]
    }
    result [expr {![llength $on_track]}] \
        "no M7 obstruction within spacing of a reserved track[expr {[llength $on_track] ? ": [llength $on_track], first [lindex $on_track 0]" : ""}]"
    set channel [expr {round($::reserved_tracks::wire_um * $units) + 2 * [[[ord::get_db_tech] findLayer M7] getSpacing]}]
    set tracks [expr {int(floor(($width - $::reserved_tracks::first_track_um * $units) / ($::reserved_tracks::pitch_um * $units))) + 1}]
    set open [expr {$area - ([dict exists $covered M7] ? [dict get $covered M7] : 0)}]
    result [expr {abs($open - double($tracks) * $channel * $height) < $channel * $height / 2.0}] \
        [format "M7 open only on the %d reserved tracks (%.1f um2 open, %.1f um2 expected)" $tracks \
            [expr {$open / $units / $units}] [expr {double($tracks) * $channel * $height / $units / $units}]]
    set m7_pins {}
    dict for {name shapes} $lef_pins {
        foreach shape $shapes {
            if {[lindex $shape 0] eq "M7"} {
                lappend m7_pins $name
            }
        }
    }
    result [expr {![llength $m7_pins]}] "no pin on M7[expr {[llength $m7_pins] ? ": $m7_pins" : ""}]"

    # Bumps on the supply pins
    set bumps [dict create]
    set handle [open $project_root/signoff/power_sources.toml]
    set net ""
    while {[gets $handle line] >= 0} {
        regexp {^\s*sources\.(\w+)\s*=} $line -> net
        foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)",\s*([\d.]+),\s*([\d.]+)\s*\]} $line] {
            dict lappend bumps $net [list $layer $x $y]
        }
    }
    close $handle
    result [expr {[lsort [dict keys $bumps]] eq {VDD VDDS VSS}}] "bumps given for [lsort [dict keys $bumps]]"
    dict for {net points} $bumps {
        set off {}
        set count 0
        foreach point $points {
            lassign $point layer x y
            incr count
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            set hit 0
            foreach shape [expr {[dict exists $lef_pins $net] ? [dict get $lef_pins $net] : {}}] {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set hit 1
                }
            }
            if {!$hit} {
                lappend off "($layer [expr {$x / double($units)}] [expr {$y / double($units)}])"
            }
        }
        result [expr {$count > 0 && ![llength $off]}] "$count $net bumps on $net pins of the abstract[expr {[llength $off] ? ", off: $off" : ""}]"
    }
    finish
}

# Timing of a wrapper around the abstract, its model and the integration SDC, against flat
if {$step eq "model"} {
    set corner [env_or HANDOFF_CORNER slow]
    set tag [dict get {slow ss typical tt fast ff} $corner]
    read_lef $tech_lef
    read_lef $abstract
    read_liberty [lindex [kit_libs $vt_primary $corner] 0]
    # The late model serves setup and the early model hold, as the integration notes say
    read_liberty -max $views/${design}_$tag.lib
    read_liberty -min $views/${design}_${tag}_early.lib

    set bits {}
    foreach mterm [[abstract_master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend bits [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
    set ports [port_shapes $bits]
    set wrapper $work/${design}_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
    dict for {name shape} $ports {
        lassign $shape direction width
        puts $out "  $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    puts $out "  $design u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_wrapper
    read_sdc $views/${design}_func_$tag.sdc

    set flat [dict create]
    set handle [open $work/flat_$corner.txt]
    while {[gets $handle line] >= 0} {
        dict set flat [lindex $line 0] [lrange $line 1 2]
    }
    close $handle
    set driven [dict create]
    set handle [open $work/flat_${corner}_clock_driver.txt]
    while {[gets $handle line] >= 0} {
        dict set driven [lindex $line 0] [lrange $line 1 2]
    }
    close $handle

    # Resets are asynchronous and scan_en and test_mode are constants, so only data ports are compared
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set skipped [concat $clock_ports {core_rst_n ring_rst_n ref_rst_n scan_en test_mode}]
    set groups [dict create]
    set clock_driver_spread [dict create]
    set unread {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skipped} {
            continue
        }
        if {![dict exists $flat $name]} {
            lappend unread $name
            continue
        }
        lassign [dict get $flat $name] flat_setup flat_hold
        set model_setup [get_property $port slack_max]
        set model_hold [get_property $port slack_min]
        dict lappend groups [list [base_name $name] [get_property $port direction]] \
            [list $flat_setup $model_setup $flat_hold $model_hold]
        if {[dict exists $driven $name]} {
            foreach check {setup hold} model [list $model_setup $model_hold] own [dict get $driven $name] {
                if {[string is double -strict $model] && [string is double -strict $own] && abs($model) < 1e20 && abs($own) < 1e20} {
                    dict lappend clock_driver_spread "[get_property $port direction] $check" [expr {$model - $own}]
                }
            }
        }
    }
    result [expr {![llength $unread]}] "every data port has a flat slack[expr {[llength $unread] ? ", not: $unread" : ""}]"

    set report [open $work/model_$corner.txt w]
    puts $report [format "%-22s %-6s %9s %9s %7s %9s %9s %7s" port dir flat_su model_su diff flat_ho model_ho diff]
    set worst [dict create]
    set infinite {}
    foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
        lassign $key name direction
        set rows [dict get $groups $key]
        set least {}
        foreach index {0 1 2 3} {
            lappend least [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row $index] eq "INF" ? 1e30 : [lindex $row $index]}}]]
        }
        foreach row $rows {
            if {"INF" in $row} {
                lappend infinite $name
                break
            }
            lassign $row flat_setup model_setup flat_hold model_hold
            foreach {check diff} [list setup [expr {$model_setup - $flat_setup}] hold [expr {$model_hold - $flat_hold}]] {
                set item [list $direction $check]
                if {![dict exists $worst $item]} {
                    dict set worst $item [list $diff $diff $name $name]
                }
                lassign [dict get $worst $item] low high low_name high_name
                if {$diff < $low} {
                    set low $diff
                    set low_name $name
                }
                if {$diff > $high} {
                    set high $diff
                    set high_name $name
                }
                dict set worst $item [list $low $high $low_name $high_name]
            }
        }
        lassign $least flat_setup model_setup flat_hold model_hold
        puts $report [format "%-22s %-6s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $name $direction \
            $flat_setup $model_setup [expr {$model_setup - $flat_setup}] \
            $flat_hold $model_hold [expr {$model_hold - $flat_hold}]]
    }
    close $report
    puts [exec cat $work/model_$corner.txt]
    result [expr {![llength $infinite]}] "$corner: every data port timed through the model[expr {[llength $infinite] ? ", not: [lsort -unique $infinite]" : ""}]"
    foreach item {{input setup} {input hold} {output setup} {output hold}} {
        lassign $item direction check
        if {![dict exists $worst $item]} {
            result 0 "$corner: no $direction has a $check slack"
            continue
        }
        lassign [dict get $worst $item] low high low_name high_name
        result [expr {$high <= $optimism_ps && $low >= -$pessimism_ps}] \
            [format "%s: %s slack of every %s from %+.1f ps (%s) to %+.1f ps (%s) against flat" \
                $corner $check $direction $low $low_name $high $high_name]
    }

    # Not judged: the same spread against flat timing with the SDC's driver on the clock ports
    dict for {item diffs} $clock_driver_spread {
        puts [format "note  %s: %s slack of every %s from %+.1f to %+.1f ps against flat timing with the clock-port driver" \
            $corner [lindex $item 1] [lindex $item 0] [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
    }
    finish
}

utl::error FLW 952 "HANDOFF_STEP is layout, flat or model, not $step"
