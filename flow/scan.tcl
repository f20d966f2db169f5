# Scan insertion on the loaded database

# Flow hooks may source this inside a procedure, so the settings and the database handles
# that the procedures below share are global.
uplevel #0 [list source [file join [file dirname [info script]] setup.tcl]]
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block

# The swap runs after floorplan, so placement sees the scan flops, and the stitch after
# global placement, so chains follow locations. Both at once serve an unplaced netlist.
set scan_step [env_or SCAN_STEP all]

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "scan: no master $name"
    }
    return $master
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "scan: net $name exists"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net left with only its driver loses it, and so on up through buffers and ties
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [driver_of $net]
        set input NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
                return
            }
            set input [net_of $inst A]
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# Flop swap
# DFFHQNx1-3 become SDFHx1-3 of the same flavour. SDFH gives QN = !(SE ? SI : D), so
# with SE low it is the same function and the D, CLK and QN nets carry over.
if {$scan_step in {swap all}} {
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
            continue
        }
        set scan_master [find_master [dict get $::scan_flop_of $base]_ASAP7_75t_$flavour]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [net_of $inst $pin]
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    puts "scan: swapped $swapped flops"
}

if {$scan_step ni {stitch all}} {
    return
}

# Clock domain of each scan flop
# Traced from the CLK pin back through clock gates, buffers and inverters to a clock port.
array set ::domain_of_net {}
proc clock_domain {net} {
    if {[info exists ::domain_of_net($net)]} {
        return $::domain_of_net($net)
    }
    set domain ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set domain [$bterm getName]
        }
    }
    if {$domain eq ""} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set domain [clock_domain [net_of $inst CLK]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set domain [clock_domain [net_of $inst A]]
        } else {
            error "scan: clock net [$net getName] is driven by $master_name"
        }
    }
    set ::domain_of_net($net) $domain
    return $domain
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {![llength $scan_flops]} {
    error "scan: no scan flops; run the swap first"
}

# Synchroniser units
# A synchroniser's stages stay together in chain order, so a first stage drives only the
# next stage (through D and SI) and never ends a chain.
proc next_stage {inst} {
    set net [net_of $inst QN]
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && ![$iterm isOutputSignal]} {
            lappend nets [net_of $load Y]
        }
    }
    foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    error "scan: no next stage after [$inst getName]"
}

set first_stage_pattern {\.(meta|stage1)$}
set inner_stage_pattern {\.(meta|stage1|stage2)$}
array set in_unit {}
set units {}
foreach inst $scan_flops {
    if {![regexp $first_stage_pattern [$inst getName]]} {
        continue
    }
    set members [list $inst]
    set stage $inst
    while {[regexp $inner_stage_pattern [$stage getName]]} {
        set stage [next_stage $stage]
        lappend members $stage
    }
    foreach member $members {
        set in_unit($member) 1
    }
    lappend units [list $members 1]
}
set synchroniser_count [llength $units]
foreach inst $scan_flops {
    if {![info exists in_unit($inst)]} {
        lappend units [list [list $inst] 0]
    }
}

# Unit records: members, synchroniser flag, domain, x, y
set records {}
foreach unit $units {
    lassign $unit members synchroniser
    set first [lindex $members 0]
    lassign [$first getLocation] x y
    lappend records [list $members $synchroniser [clock_domain [net_of $first CLK]] $x $y]
}

# Chains by location
# Units are cut into vertical stripes of equal flop count, one a chain. Within a stripe the
# core_clk units run as a serpentine in bands of 10 um, and the units of other clocks are
# kept together in the middle, so a chain changes clock at most three times and starts and
# ends on core_clk.
set flop_total [llength $scan_flops]
set records [lsort -integer -index 3 [lsort -integer -index 4 $records]]
set stripes {}
set stripe {}
set count 0
set chain 0
foreach record $records {
    lappend stripe $record
    incr count [llength [lindex $record 0]]
    if {$chain < $::scan_chains - 1 && $count >= ($chain + 1) * $flop_total / double($::scan_chains)} {
        lappend stripes $stripe
        set stripe {}
        incr chain
    }
}
lappend stripes $stripe

set band [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine {records band} {
    set keyed {}
    foreach record $records {
        set row [expr {[lindex $record 4] / $band}]
        set x [lindex $record 3]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $record]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set chains {}
foreach stripe $stripes {
    set core {}
    set other {}
    foreach record $stripe {
        if {[lindex $record 2] eq "core_clk"} {
            lappend core $record
        } else {
            lappend other $record
        }
    }
    set core [serpentine $core $band]
    set other [serpentine $other $band]
    set other_sorted {}
    foreach domain [lsort -unique [lmap record $other {lindex $record 2}]] {
        foreach record $other {
            if {[lindex $record 2] eq $domain} {
                lappend other_sorted $record
            }
        }
    }

    # Chain ends on plain registers
    set plain [lsearch -all -index 1 $core 0]
    if {[llength $plain] < 2} {
        error "scan: a stripe has fewer than two plain core_clk registers"
    }
    set head [lindex $plain 0]
    set core [linsert [lreplace $core $head $head] 0 [lindex $core $head]]
    set plain [lsearch -all -index 1 $core 0]
    set tail [lindex $plain end]
    set core [concat [lreplace $core $tail $tail] [list [lindex $core $tail]]]

    set middle [expr {[llength $core] / 2}]
    set ordered [concat [lrange $core 0 [expr {$middle - 1}]] $other_sorted [lrange $core $middle end]]
    set flops {}
    foreach record $ordered {
        foreach member [lindex $record 0] {
            lappend flops [list $member [lindex $record 2]]
        }
    }
    lappend chains $flops
}

# Balance
set lengths [lmap flops $chains {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "scan: chains of $shortest to $longest flops are not balanced within 5%"
}

# Stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [find_master $::lockup_latch]
set lockups 0
set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [new_net "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set previous_domain ""
    set previous_inst NULL
    set changes 0
    set index 0
    foreach item $flops {
        lassign $item inst domain

        # Lockup latch, open while the launching clock is low
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$changes"]
            set latch_out [new_net "scan_lockup_${chain}_${changes}_q"]
            [$latch findITerm CLK] connect [net_of $previous_inst CLK]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_out
            if {[$previous_inst isPlaced]} {
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
            }
            set previous_net $latch_out
            incr changes
            incr lockups
        }

        [$inst findITerm SI] connect $previous_net
        [$inst findITerm SE] connect $scan_enable
        set previous_net [net_of $inst QN]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net "scan_chain_${chain}_$index"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_inst $inst
        incr index
    }

    # scan_out: the RTL's tie and its buffer are removed
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
    }
    $scan_out connect $previous_net

    set first [lindex $flops 0 0]
    set last [lindex $flops end 0]
    lappend report [format "chain %d  flops %5d  lockups %d  first %s  last %s" \
        $chain [llength $flops] $changes [$first getName] [$last getName]]
    foreach item $flops {
        lappend report "  [[lindex $item 0] getName] [lindex $item 1]"
    }
}

# Chain report
set report_file [file join [report_dir] scan_chains.txt]
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle
puts "scan: [llength $chains] chains of $shortest to $longest flops, $lockups lockup latches, $synchroniser_count synchronisers kept in order, report in $report_file"
