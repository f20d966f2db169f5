# Placed cells of a database by class, for the README's cell count
#
#   CELLS_DB=build/pnr/6_final.odb openroad -no_init -exit tests/cell_counts.tcl

set db_file $::env(CELLS_DB)
if {![file exists $db_file]} {
    puts "CELLS FAIL: $db_file is missing"
    exit 1
}
read_db $db_file

# Classes by master, then by the name that each flow step gives its cells
proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        return macros
    }
    if {[string match TAPCELL* $master]} {
        return taps
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return "fill and decap"
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return "hold buffers"
    }
    if {[regexp {^(clkbuf_|clock_|cts_)} $name]} {
        return "clock tree"
    }
    if {[regexp {_leaf[0-9]+$} $name]} {
        return "clock gate copies"
    }
    if {[string match scan_lockup_* $name]} {
        return "scan lockup latches"
    }
    if {[regexp {^(input|output|load_slew|wire|rebuffer|split|max_cap|max_length|place|gain)[0-9]|^test_mode_buffer} $name]} {
        return "repair buffers"
    }
    return "synthesized cells"
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [cell_class $inst]
}

set classes {
    "synthesized cells" "scan lockup latches" "repair buffers" "clock gate copies" "clock tree"
    "hold buffers" taps macros "fill and decap"
}
set placed 0
foreach class $classes {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "%-36s %8d" $class $count]
    if {$class ni {macros "fill and decap"}} {
        incr placed $count
    }
}
puts [format "%-36s %8d" "placed standard cells (no fill)" $placed]
