# Design, kit and corner settings, shared by Yosys and OpenROAD

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir [file normalize [env_or BUILD_DIR $project_root/build]]
set views_dir [file normalize [env_or VIEWS_DIR $project_root/views]]
set threads [env_or THREADS 4]

# Configuration
# The four-lane derivative holds the block as u_rfl, so its flat instance names carry
# that prefix.
set design [env_or DESIGN dolina_rfl]
set lanes [dict get {dolina_rfl 3 dolina_rfl4 4} $design]
set block_prefix [dict get {dolina_rfl {} dolina_rfl4 u_rfl.} $design]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Flavours
# The first flavour gives flops, clock buffers, ties, taps and fill. RVT is read only for
# the clock gate that rfl_clock_gate instantiates (ICGx1_ASAP7_75t_R).
set vt_flavours {L SL}
set vt_library_names {L LVT SL SLVT R RVT}
set vt_primary [lindex $vt_flavours 0]
set corner_codes {slow SS typical TT fast FF}

proc kit_libs {vt corner} {
    set name [dict get $::vt_library_names $vt]
    set code [dict get $::corner_codes $corner]
    return [list \
        $::lib_dir/asap7sc7p5t_INVBUF_${name}_${code}_nldm_220122.lib.gz \
        $::lib_dir/asap7sc7p5t_SIMPLE_${name}_${code}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_AO_${name}_${code}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_OA_${name}_${code}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SEQ_${name}_${code}_nldm_220123.lib]
}

proc seq_lib {vt corner} {
    set name [dict get $::vt_library_names $vt]
    set code [dict get $::corner_codes $corner]
    return $::lib_dir/asap7sc7p5t_SEQ_${name}_${code}_nldm_220123.lib
}

# Macros
# The kit's SRAM views are typical only, so every corner reads the same file.
set sram_masters {fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256}
set sensor_master thermal_droop_sensor

proc sensor_lib {corner} {
    set patterns [dict get {slow {ss slow wc} typical {tt typ tc} fast {ff fast bc}} $corner]
    foreach file [lsort [glob -nocomplain $::views_dir/${::sensor_master}_*.lib]] {
        set tag [string tolower [lindex [split [file rootname [file tail $file]] _] end]]
        if {$tag in $patterns} {
            return $file
        }
    }
    foreach file [lsort [glob -nocomplain $::views_dir/${::sensor_master}*.lib]] {
        if {[regexp -nocase {_(tt|typ)} $file]} {
            return $file
        }
    }
    error "no $::sensor_master Liberty for the $corner corner in $::views_dir"
}

proc macro_libs {corner} {
    set files {}
    foreach master $::sram_masters {
        lappend files $::lib_dir/$master.lib
    }
    lappend files [sensor_lib $corner]
    return $files
}

proc corner_libs {corner} {
    set files {}
    foreach vt $::vt_flavours {
        lappend files {*}[kit_libs $vt $corner]
    }
    lappend files [seq_lib R $corner]
    lappend files {*}[macro_libs $corner]
    return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
proc cell_lefs {} {
    set files {}
    foreach vt [concat $::vt_flavours R] {
        lappend files $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::sram_masters {
        lappend files $::lef_dir/$master.lef
    }
    set sensor_lef $::views_dir/$::sensor_master.lef
    if {![file exists $sensor_lef]} {
        error "missing $sensor_lef"
    }
    lappend files $sensor_lef
    return $files
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_R
}

set tie_high TIEHIx1_ASAP7_75t_$vt_primary
set tie_low TIELOx1_ASAP7_75t_$vt_primary
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set site asap7sc7p5t

# Bump lattice of the top level
# Each rail's bumps stand on a 50 um grid, VSS 25 um east and 25 um south of VDD, in rows
# centred on the die. The M8 and M9 straps repeat every 10 um, VSS first at 4.8 um from the
# core's lower left corner and VDD 5 um further, so every bump lands on a strap of its own
# net. Sites of the 25 um lattice that carry no bump are free, and VDDS takes one of them.
set bump_pitch 50.0
set strap_pitch 10.0
set strap_offset 4.8

# Sites {net x y a} in um over the die: a and b count 25 um steps east and north
proc bump_sites {block} {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set step [expr {$::bump_pitch / 2}]
    set column0 [expr {[ord::dbu_to_microns [$core xMin]] + $::strap_offset + $::strap_pitch / 2}]
    set die_x0 [ord::dbu_to_microns [$die xMin]]
    set die_x1 [ord::dbu_to_microns [$die xMax]]
    set die_y0 [ord::dbu_to_microns [$die yMin]]
    set die_y1 [ord::dbu_to_microns [$die yMax]]
    set height [expr {$die_y1 - $die_y0}]
    set row0 [expr {$die_y0 + ($height - $step * floor($height / $step)) / 2}]
    while {$column0 - $step > $die_x0} {
        set column0 [expr {$column0 - 2 * $step}]
    }
    set sites {}
    for {set a 0} {$column0 + $a * $step < $die_x1} {incr a} {
        for {set b 0} {$row0 + $b * $step < $die_y1} {incr b} {
            if {($a + $b) % 2 == 0} {
                set net free
            } elseif {$a % 2 == 0} {
                set net VDD
            } else {
                set net VSS
            }
            lappend sites [list $net [expr {$column0 + $a * $step}] [expr {$row0 + $b * $step}] $a]
        }
    }
    return $sites
}

# Scan cells
set scan_flop_of {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set lockup_latch DLLx1_ASAP7_75t_$vt_primary
set scan_chains 8

# Timing
set core_period_ps 1111

# Constraint checks
# Any warning while an SDC is read (usually a name that matches nothing) and any
# unconstrained endpoint stop the stage. One case is allowed by name: the droop alarm is
# asynchronous, so the sensor's Liberty gives it no arc, OpenSTA cannot start the alarm's
# set_max_delay at the pin, and the synchroniser's first stage shows as unconstrained.
# Sign-off times that bound from the pin. The names differ from the SDC's own variables,
# which read_sdc sets at the top level.
set unclocked_alarm_pin ${block_prefix}u_sensor/droop_alarm
set unclocked_alarm_stage ${block_prefix}u_ingest.u_alarm_sync.meta/D

proc read_checked_sdc {file} {
    tee -variable messages -quiet [list read_sdc $file]
    set problems {}
    foreach line [split $messages \n] {
        if {![regexp {WARNING|ERROR|not found} $line]} {
            continue
        }
        if {[string match "*STA-1554*'$::unclocked_alarm_pin' is not a valid start point*" $line]} {
            continue
        }
        lappend problems $line
    }
    if {[llength $problems]} {
        utl::error FLW 301 "$file: [join $problems {; }]"
    }
}

proc check_constraints {mode args} {
    tee -variable messages -quiet [list check_setup -verbose {*}$args]
    set lines [split [string trim $messages] \n]
    set alarm_line [lsearch -exact $lines "  $::unclocked_alarm_stage"]
    set header [lsearch -exact $lines "Warning: There is 1 unconstrained endpoint."]
    if {$alarm_line >= 0 && $header >= 0} {
        set lines [lreplace $lines $alarm_line $alarm_line]
        set lines [lreplace $lines $header $header]
    }
    set messages [string trim [join $lines \n]]
    if {$messages ne ""} {
        puts $messages
        utl::error FLW 302 "check_setup in mode $mode is not clean"
    }
}

# OpenROAD session helpers

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_parasitics_model {} {
    source $::platform_dir/setRC.tcl

    # M8 and M9 carry only power, but analysis stops on a layer without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

    # Clock nets are routed mostly on M5, well below the platform's average estimate
    set_wire_rc -clock -layer M5
}

proc mark_dont_use {} {
    foreach pattern $::dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc pnr_dir {} {
    file mkdir $::build_dir/pnr
    return $::build_dir/pnr
}

proc report_dir {} {
    file mkdir $::build_dir/reports
    return $::build_dir/reports
}

proc load_stage {stage sdc} {
    read_kit
    read_db [pnr_dir]/$stage.odb
    read_sdc $sdc
    set_parasitics_model
    mark_dont_use
}

proc save_stage {stage} {
    write_db [pnr_dir]/$stage.odb
}
