# Block wiring on the top level's M7 tracks, read from a DEF
#
# Every third M7 track (x = 0.144 + n * 0.192 um) belongs to the top level, and no M7 wire,
# via or patch of the block may cover one. A shape covers a track when its x extent
# overlaps the track's 32 nm wide line. Plain Tcl, so tests/check_reserved_tracks.sh can
# run it on its cases without OpenROAD:
#
#   tclsh flow/reserved_tracks.tcl FILE.def    prints the count and each shape that covers a track

namespace eval ::reserved_tracks {
    variable first_track_um 0.144
    variable pitch_um 0.192
    variable wire_um 0.032
}

# Does the x extent [low, high] (dbu) overlap a reserved track's line?
proc ::reserved_tracks::covers {low high units} {
    variable first_track_um
    variable pitch_um
    variable wire_um
    set first [expr {$first_track_um * $units}]
    set pitch [expr {$pitch_um * $units}]
    set half [expr {$wire_um * $units / 2.0}]
    set n [expr {int(floor(($low - $half - $first) / $pitch)) + 1}]
    return [expr {$first + $n * $pitch - $half < $high}]
}

# The M7 shapes of the NETS section that cover a reserved track, each as
# {net x_low x_high}. A segment's points give its centre line, widened by half the wire;
# a RECT patch is relative to the point before it.
proc ::reserved_tracks::shapes {def_file} {
    set handle [open $def_file r]
    set units ""
    set in_nets 0
    set net ""
    set found {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
            set units $value
        }
        if {[regexp {^\s*NETS\s} $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} {
            continue
        }
        if {[regexp {^\s*END NETS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
        }
        if {![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+M7\s+(.*)$} $line -> rest]} {
            continue
        }
        if {$units eq ""} {
            close $handle
            error "reserved_tracks: no UNITS DISTANCE MICRONS before the NETS section of $def_file"
        }
        set half [expr {$::reserved_tracks::wire_um * $units / 2.0}]
        if {[regexp {^\(\s*(\S+)\s+\S+\s*\)\s*RECT\s*\(\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s*\)} $rest -> x dx1 dx2]} {
            set low [expr {$x + $dx1}]
            set high [expr {$x + $dx2}]
        } else {
            set xs {}
            set previous ""
            foreach {all x} [regexp -all -inline {\(\s*(\S+)\s+\S+[^)]*\)} $rest] {
                if {$x eq "*"} {
                    set x $previous
                }
                if {![string is double -strict $x]} {
                    close $handle
                    error "reserved_tracks: unread M7 shape in $def_file: $line"
                }
                lappend xs $x
                set previous $x
            }
            if {![llength $xs]} {
                close $handle
                error "reserved_tracks: unread M7 shape in $def_file: $line"
            }
            set low [expr {[tcl::mathfunc::min {*}$xs] - $half}]
            set high [expr {[tcl::mathfunc::max {*}$xs] + $half}]
        }
        if {[covers $low $high $units]} {
            lappend found [list $net $low $high]
        }
    }
    close $handle
    if {$units eq ""} {
        error "reserved_tracks: no UNITS DISTANCE MICRONS in $def_file"
    }
    return $found
}

if {[info exists argv0] && [file tail $argv0] eq "reserved_tracks.tcl"} {
    set found [::reserved_tracks::shapes [lindex $argv 0]]
    foreach item $found {
        puts "covers a reserved track: $item"
    }
    puts "M7 shapes on the top level's tracks: [llength $found]"
    exit [expr {[llength $found] > 0}]
}
