# Yosys synthesis of the block or its four-lane derivative at the slow corner

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set out_dir $build_dir/synth
file mkdir $out_dir
set start_time [clock seconds]

set rtl_files [lsort [glob [env_or RTL_DIR $project_root/rtl]/*.sv]]

# Kit cells, SRAMs and the sensor as black boxes
foreach lib [corner_libs slow] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# The four-lane top sets the block's lane count itself
set top_parameters [expr {$design eq "dolina_rfl" ? [list -G LANES=$lanes] : {}}]
read_slang --top $design {*}$top_parameters --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Coarse synthesis, flattened
# The Kogge-Stone carry map and -noabc keep adders and compares shallow for 900 MHz. No
# full-adder cells are extracted, since the kit's FAx1 and HAxp5 are slow. State registers
# keep their RTL encoding (-nofsm), because FSM extraction enumerates every input pattern of
# a wide one-hot grant register and does not finish.
synth -flatten -nofsm -top $design -run :fine
synth -flatten -nofsm -top $design -noabc -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Register names
# Each flop takes the name of the register bit that it holds, so equivalence, scan and
# timing reports name the RTL's registers. The names are given before any purge: once
# opt -purge has dropped the registers' own wires, a flop took the name of whichever alias
# came first, often a port or another unit's input (u_arbiter.addr_q became
# gen_lane[0].u_lane.stg_rd_addr, and u_ring_node.out_data the port ring_out_data). The
# comparison with the RTL then paired registers wrongly, and a flop named like a port
# made the extracted parasitics of that port's net unreadable.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib $vt_primary slow] {*}$dont_use_args
opt

# Logic mapping
# ABC sees the SLVT cells at twice their area, so it keeps LVT wherever the delay target
# allows and spends SLVT only on the critical cones. The SLVT share stays under the
# specification's 35% that way, and the figure goes into the cell report.
setundef -zero
set abc_dir $out_dir/abc
file mkdir $abc_dir

# ABC drops the first library that it reads if that one holds only inverters and buffers,
# so the INVBUF file goes second.
lassign [kit_libs $vt_primary slow] invbuf_lib simple_lib ao_lib oa_lib
set liberty_args {}
foreach lib [list $simple_lib $invbuf_lib $ao_lib $oa_lib] {
    lappend liberty_args -liberty $lib
}

set slvt_area_scale [env_or SLVT_AREA_SCALE 2.0]
set scaled_dir $abc_dir/slvt_area_$slvt_area_scale
file mkdir $scaled_dir
foreach lib [lrange [kit_libs SL slow] 0 end-1] {
    set copy $scaled_dir/[file rootname [file tail $lib]]
    set handle [open $lib rb]
    zlib push gunzip $handle
    set text [read $handle]
    close $handle
    set scaled {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*area\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
            set line $head[expr {$value * $slvt_area_scale}]$tail
        }
        lappend scaled $line
    }
    set handle [open $copy w]
    puts -nonewline $handle [join $scaled \n]
    close $handle
    lappend liberty_args -liberty $copy
}

# Delay target for ABC's load-independent model: the core period less uncertainty,
# clock-to-Q and setup, and about 350 ps that wires, repair and the scan mux take later.
set abc_delay_ps [env_or ABC_DELAY_PS 650]
set abc_constraints $abc_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $handle "set_load 3.898"
close $handle

set abc_script $abc_dir/abc.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf -D $abc_delay_ps"
for {set round 0} {$round < 4} {incr round} {
    puts $handle "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $abc_delay_ps"
}
puts $handle "&put\nbuffer -c\ntopo\nstime -c\nupsize -c -D $abc_delay_ps\ndnsize -c -D $abc_delay_ps\nstime -c"
close $handle

set ::env(TMPDIR) [env_or TMPDIR /tmp]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y
opt_clean -purge

# Checks
tee -o $out_dir/check.txt check -mapped
check -assert -mapped

# Cell report with the Vt share
set stat_args {}
foreach lib [corner_libs slow] {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/cells.txt stat {*}$stat_args

set handle [open $out_dir/cells.txt r]
set report [read $handle]
close $handle
set counts {}
set total 0
foreach line [split $report \n] {
    if {[regexp {^\s+(\d+)\s+[0-9.E+-]+\s+\S+_ASAP7_75t_(SL|L|R)$} $line -> count flavour]
            || [regexp {^\s+(\d+)\s+\S+_ASAP7_75t_(SL|L|R)$} $line -> count flavour]} {
        dict incr counts $flavour $count
        incr total $count
    }
}
set handle [open $out_dir/cells.txt a]
puts $handle "\nKit cells by flavour (SRAMs and sensor aside)"
foreach flavour {L SL R} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $handle [format "  %-5s %7d  %5.1f%%" [dict get $vt_library_names $flavour] $count $share]
}
puts $handle [format "  total %7d" $total]
puts $handle "\nLANES $lanes, ABC delay target $abc_delay_ps ps, SLVT area scale $slvt_area_scale"
puts $handle "Run time [expr {[clock seconds] - $start_time}] s"
close $handle

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
