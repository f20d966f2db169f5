#!/usr/bin/env tclsh
# Sensor view check: tclsh tests/check_sensor_views.tcl [--lef F] [--lib-ss F] [--lib-tt F] [--lib-ff F] | --self-test

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Body of the first group whose header matches pattern, by brace counting
proc group_body {text pattern} {
    if {![regexp -indices -- $pattern $text match]} {
        return ""
    }
    set start [string first "\{" $text [lindex $match 1]]
    set depth 0
    for {set i $start} {$i < [string length $text]} {incr i} {
        set c [string index $text $i]
        if {$c eq "\{"} {
            incr depth
        } elseif {$c eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text [expr {$start + 1}] [expr {$i - 1}]]
            }
        }
    }
    return ""
}

# Bodies of every group whose header matches pattern
proc group_bodies {text pattern} {
    set bodies {}
    while {[regexp -indices -- $pattern $text match]} {
        set body [group_body $text $pattern]
        lappend bodies $body
        set text [string range $text [expr {[lindex $match 1] + [string length $body] + 2}] end]
    }
    return $bodies
}

proc close_to {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

# Sensor figures
set width 20.0
set height 20.0
set m4_track_offset 0.012
set m4_track_pitch 0.048
set access_strip 0.2
set signal_pins [list ref_clk enable droop_alarm]
for {set i 0} {$i < 10} {incr i} {
    lappend signal_pins "temp_code\[$i\]"
}
for {set i 0} {$i < 8} {incr i} {
    lappend signal_pins "droop_code\[$i\]"
}
set kit_seq_lib {ss SS tt TT ff FF}
set code_delay_tt 300.0

# LEF: pins, shapes and obstructions by layer
proc parse_lef {path} {
    set macro ""
    set lines [split [read_text $path] "\n"]
    set state top
    set pins {}
    foreach line $lines {
        set words [regsub -all {;} [string trim $line] " ; "]
        set key [lindex $words 0]
        if {$key eq "" || [string index $key 0] eq "#"} {
            continue
        }
        switch -- $state {
            top {
                if {$key eq "MACRO"} {
                    dict set macro name [lindex $words 1]
                    set state macro
                }
            }
            macro {
                switch -- $key {
                    CLASS {dict set macro class [lindex $words 1]}
                    SIZE {dict set macro size [list [lindex $words 1] [lindex $words 3]]}
                    PIN {
                        set pin [lindex $words 1]
                        lappend pins $pin
                        dict set macro pin $pin {use SIGNAL direction "" shapes {}}
                        set state pin
                    }
                    OBS {
                        set state obs
                        set layer ""
                    }
                }
            }
            pin {
                switch -- $key {
                    USE {dict set macro pin $pin use [lindex $words 1]}
                    DIRECTION {dict set macro pin $pin direction [lindex $words 1]}
                    LAYER {set layer [lindex $words 1]}
                    RECT {
                        set shapes [dict get $macro pin $pin shapes]
                        lappend shapes [list $layer {*}[lrange $words 1 4]]
                        dict set macro pin $pin shapes $shapes
                    }
                    END {
                        if {[lindex $words 1] eq $pin} {
                            set state macro
                        }
                    }
                }
            }
            obs {
                switch -- $key {
                    LAYER {set layer [lindex $words 1]}
                    RECT {dict lappend macro obs [list $layer {*}[lrange $words 1 4]]}
                    END {set state macro}
                }
            }
        }
    }
    dict set macro pins $pins
    return $macro
}

proc covered {rects x y} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc check_lef {path} {
    global width height m4_track_offset m4_track_pitch access_strip signal_pins
    if {![file readable $path]} {
        fail "$path: missing"
        return
    }
    set macro [parse_lef $path]
    if {![dict exists $macro name] || [dict get $macro name] ne "thermal_droop_sensor"} {
        fail "$path: no MACRO thermal_droop_sensor"
        return
    }
    if {![dict exists $macro class] || [dict get $macro class] ne "BLOCK"} {
        fail "$path: CLASS is not BLOCK"
    }
    lassign [dict get $macro size] w h
    if {![close_to $w $width] || ![close_to $h $height]} {
        fail "$path: SIZE $w x $h, expected $width x $height"
    }

    # Signal pins on M4 at the south edge, centred on an M4 track
    foreach pin $signal_pins {
        if {![dict exists $macro pin $pin]} {
            fail "$path: pin $pin missing"
            continue
        }
        set shapes [dict get $macro pin $pin shapes]
        if {[llength $shapes] == 0} {
            fail "$path: pin $pin has no shape"
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "M4"} {
                fail "$path: pin $pin on $layer, expected M4"
            }
            if {![close_to $y0 0.0]} {
                fail "$path: pin $pin does not reach the south edge (y $y0)"
            }
            if {$x0 < 0 || $x1 > $w || $y1 > $access_strip} {
                fail "$path: pin $pin outside the south edge strip"
            }
            set track [expr {(($y0 + $y1) / 2.0 - $m4_track_offset) / $m4_track_pitch}]
            if {abs($track - round($track)) > 0.01} {
                fail "$path: pin $pin centre is off the M4 track grid"
            }
        }
    }

    # Supply pins on M6 over the body
    foreach {pin use} {VDDS POWER VSS GROUND} {
        if {![dict exists $macro pin $pin]} {
            fail "$path: supply pin $pin missing"
            continue
        }
        if {[dict get $macro pin $pin use] ne $use} {
            fail "$path: pin $pin is not USE $use"
        }
        set shapes [dict get $macro pin $pin shapes]
        if {[llength $shapes] == 0} {
            fail "$path: pin $pin has no shape"
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "M6"} {
                fail "$path: supply pin $pin on $layer, expected M6"
            }
            if {$x0 < 0 || $y0 < 0 || $x1 > $w || $y1 > $h} {
                fail "$path: supply pin $pin leaves the body"
            }
        }
    }
    foreach pin [dict get $macro pins] {
        if {$pin ni $signal_pins && $pin ni {VDDS VSS}} {
            fail "$path: unexpected pin $pin"
        }
    }

    # Obstructions: M1 to M5 over the whole body, M4 and M5 open only in the pin access strip
    set obs {}
    if {[dict exists $macro obs]} {
        set obs [dict get $macro obs]
    }
    foreach layer {M1 M2 M3 M4 M5} {
        set rects {}
        foreach shape $obs {
            if {[lindex $shape 0] eq $layer} {
                lappend rects [lrange $shape 1 4]
            }
        }
        if {[llength $rects] == 0} {
            fail "$path: no obstruction on $layer"
            continue
        }
        set bottom [expr {$layer in {M4 M5} ? $access_strip : 0.0}]
        set holes 0
        for {set y $bottom} {$y <= $h} {set y [expr {$y + 0.25}]} {
            for {set x 0.0} {$x <= $w} {set x [expr {$x + 0.25}]} {
                if {![covered $rects $x $y]} {
                    incr holes
                }
            }
        }
        if {$holes > 0} {
            fail "$path: obstruction on $layer leaves $holes sample points of the body open"
        }
    }
    foreach shape $obs {
        if {[lindex $shape 0] ni {M1 M2 M3 M4 M5}} {
            fail "$path: obstruction on [lindex $shape 0], above M5"
        }
    }
}

# Liberty
proc numbers {body table} {
    set values {}
    foreach group [group_bodies $body "$table \\(\[^)\]*\\) *\\\{"] {
        if {[regexp {values *\(([^;]*)\)} $group match list]} {
            foreach value [regexp -all -inline {[-0-9.eE]+} $list] {
                lappend values $value
            }
        }
    }
    return $values
}

proc attribute {body name} {
    if {[regexp "(^|\\s)$name *: *\"?(\[^;\"\]*)\"?;" $body match lead value]} {
        return [string trim $value]
    }
    return ""
}

proc check_lib {path corner} {
    global kit_seq_lib code_delay_tt
    if {![file readable $path]} {
        fail "$path: missing"
        return {}
    }
    set text [read_text $path]

    # Units, voltage and conditions as in the kit's library of the corner
    set kit_code [dict get $kit_seq_lib $corner]
    set kit_files [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_code}_nldm_*.lib]
    if {[llength $kit_files] == 0} {
        fail "$path: no kit library for the $kit_code corner"
        return {}
    }
    set kit [read_text [lindex $kit_files 0]]
    foreach name {time_unit voltage_unit current_unit leakage_power_unit nom_voltage nom_temperature
                  default_operating_conditions} {
        if {[attribute $text $name] ne [attribute $kit $name]} {
            fail "$path: $name is '[attribute $text $name]', kit has '[attribute $kit $name]'"
        }
    }
    regexp {capacitive_load_unit *\(([^)]*)\)} $kit match kit_cap
    if {![regexp {capacitive_load_unit *\(([^)]*)\)} $text match cap] || $cap ne $kit_cap} {
        fail "$path: capacitive_load_unit differs from the kit's ($kit_cap)"
    }
    set kit_condition [attribute $kit default_operating_conditions]
    if {![regexp "operating_conditions *\\( *$kit_condition *\\)" $text]} {
        fail "$path: no operating_conditions $kit_condition"
    }

    set cell [group_body $text {cell *\( *thermal_droop_sensor *\) *\{}]
    if {$cell eq ""} {
        fail "$path: no cell thermal_droop_sensor"
        return {}
    }
    if {[attribute $cell area] eq "" || [attribute $cell area] != 400} {
        fail "$path: area is not 400"
    }
    if {[attribute $cell dont_touch] ne "true"} {
        fail "$path: cell is not dont_touch"
    }
    foreach pg {VDDS VSS} {
        if {[group_body $cell "pg_pin *\\( *$pg *\\) *\\\{"] eq ""} {
            fail "$path: pg_pin $pg missing"
        }
    }

    # Clock and enable
    set clock [group_body $cell {pin *\( *ref_clk *\) *\{}]
    if {[attribute $clock clock] ne "true" || [attribute $clock capacitance] eq ""} {
        fail "$path: ref_clk is not a clock pin with capacitance"
    }
    set enable [group_body $cell {pin *\( *enable *\) *\{}]
    if {[attribute $enable direction] ne "input"} {
        fail "$path: enable is not an input"
    }
    set types {}
    foreach arc [group_bodies $enable {timing *\( *\) *\{}] {
        if {[attribute $arc related_pin] eq "ref_clk"} {
            lappend types [attribute $arc timing_type]
        }
    }
    foreach type {setup_rising hold_rising} {
        if {$type ni $types} {
            fail "$path: enable has no $type check against ref_clk"
        }
    }

    # Code outputs: clock-to-output arcs
    set delays {}
    foreach bus {temp_code droop_code} {
        set group [group_body $cell "bus *\\( *$bus *\\) *\\\{"]
        if {$group eq "" || [attribute $group direction] ne "output"} {
            fail "$path: output bus $bus missing"
            continue
        }
        set found 0
        foreach arc [group_bodies $group {timing *\( *\) *\{}] {
            if {[attribute $arc related_pin] eq "ref_clk" && [attribute $arc timing_type] eq "rising_edge"} {
                set found 1
                foreach table {cell_rise cell_fall} {
                    set values [numbers $arc $table]
                    if {[llength $values] == 0} {
                        fail "$path: $bus has no $table table"
                    }
                    lappend delays {*}$values
                }
            }
        }
        if {!$found} {
            fail "$path: $bus has no rising_edge arc from ref_clk"
        }
    }
    if {[llength $delays] > 0 && $corner eq "tt"} {
        foreach value $delays {
            if {abs($value - $code_delay_tt) > 0.5} {
                fail "$path: clock to code delay $value ps at TT, expected $code_delay_tt"
                break
            }
        }
    }

    # Alarm: an output with no arc
    set alarm [group_body $cell {pin *\( *droop_alarm *\) *\{}]
    if {$alarm eq "" || [attribute $alarm direction] ne "output"} {
        fail "$path: output droop_alarm missing"
    } elseif {[regexp {timing *\(} $alarm]} {
        fail "$path: droop_alarm has a timing arc"
    }
    return $delays
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tool reads: OpenROAD with the kit's technology LEF, OpenSTA for each Liberty
proc check_tools {lef libs} {
    set tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    set channel [file tempfile script_path]
    close $channel
    set handle [open $script_path w]
    puts $handle "read_lef $tech"
    puts $handle "read_lef [file normalize $lef]"
    puts $handle "puts \"MASTERS \[llength \[\[lindex \[\[ord::get_db\] getLibs\] end\] getMasters\]\]\""
    close $handle
    if {[catch {exec openroad -no_init -exit $script_path 2>@1} log]} {
        fail "openroad could not read $lef: $log"
    } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $log line] || ![regexp {MASTERS 1} $log]} {
        fail "openroad on $lef: [expr {[info exists line] ? $line : {no master}}]"
    }
    foreach lib $libs {
        set handle [open $script_path w]
        puts $handle "read_liberty [file normalize $lib]"
        close $handle
        if {[catch {exec sta -no_init -exit $script_path 2>@1} log]} {
            fail "sta could not read $lib: $log"
        } elseif {[regexp -nocase -line {^.*(warning|error).*$} $log line]} {
            fail "sta on $lib: $line"
        }
    }
    file delete $script_path
}

proc check_views {lef libs} {
    set ::failures 0
    if {![info exists ::env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the kit's views cannot be read"
        return $::failures
    }
    check_lef $lef
    set figures {}
    foreach corner {ss tt ff} {
        dict set figures $corner [mean [check_lib [dict get $libs $corner] $corner]]
    }
    set ss [dict get $figures ss]
    set tt [dict get $figures tt]
    set ff [dict get $figures ff]
    puts [format "clock to code: SS %.0f ps, TT %.0f ps, FF %.0f ps" $ss $tt $ff]
    if {!($ss > $tt && $tt > $ff && $ff > 0)} {
        fail "clock to code delays do not order SS > TT > FF ($ss, $tt, $ff)"
    }
    check_tools $lef [dict values $libs]
    return $::failures
}

# Inputs
set lef $root/views/thermal_droop_sensor.lef
set libs [dict create]
foreach corner {ss tt ff} {
    dict set libs $corner $root/views/thermal_droop_sensor_$corner.lib
}
set self_test 0
foreach {option value} $argv {
    switch -- $option {
        --lef {set lef $value}
        --lib-ss {dict set libs ss $value}
        --lib-tt {dict set libs tt $value}
        --lib-ff {dict set libs ff $value}
        --self-test {set self_test 1}
        default {
            puts "unknown option $option"
            exit 2
        }
    }
}

if {!$self_test} {
    if {[check_views $lef $libs] > 0} {
        puts "SENSOR VIEWS FAIL"
        exit 1
    }
    puts "SENSOR VIEWS PASS"
    exit 0
}

# Self test: the views pass, and every broken copy in tests/cases fails
set misses 0
if {[check_views $lef $libs] > 0} {
    puts "self test: the views themselves fail"
    incr misses
}
set cases [lsort [glob -nocomplain $root/tests/cases/sensor_*]]
if {[llength $cases] == 0} {
    puts "self test: no broken copies in tests/cases"
    incr misses
}
foreach case $cases {
    set case_lef $lef
    set case_libs $libs
    if {[file extension $case] eq ".lef"} {
        set case_lef $case
    } else {
        regexp {_(ss|tt|ff)\.lib$} $case match corner
        dict set case_libs $corner $case
    }
    puts "case [file tail $case]:"
    if {[check_views $case_lef $case_libs] == 0} {
        puts "self test: [file tail $case] was not caught"
        incr misses
    }
}
if {$misses > 0} {
    puts "SELF TEST FAIL"
    exit 1
}
puts "SELF TEST PASS"
