# Stitch the scan flops into chains ordered by place (after the first global placement)

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc scan_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: [$block getName] has no port $name"
    }
    return $bterm
}

# The clock port behind a clock pin, through clock gates and buffers, and the clock
# gate nearest the pin: {port gate}, with an empty gate for a flop on the free clock and
# an empty port where the walk meets a cell of more than one input.
proc clock_origin {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $gate]
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin getIoType] eq "INPUT" && [$pin getSigType] in {SIGNAL CLOCK}} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" $gate]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $gate]
}

# A net that has lost its last load takes its driving cell with it, back to
# the tie cell that held a scan output low before stitching.
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "INPUT"} {
                return
            }
            set driver $pin
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set cell [$driver getInst]
        set next "NULL"
        foreach pin [$cell getITerms] {
            if {[$pin getIoType] eq "OUTPUT" && $pin ne $driver && [$pin getNet] ne "NULL"} {
                return
            }
            if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
                set next [$pin getNet]
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

# chain plan: clock port and scan port indices of each level
switch $level {
    hes_lane {
        set plan {clk {0 1 2 3}}
    }
    hes_policy {
        set plan {clk {0 1 2 3 4 5}}
    }
    guayas_hes {
        # The partitions' chains pass through the top on the ports that reach
        # their pins. Of the ports left free, 25 is the fabric chain.
        set core_ports {}
        for {set index 0} {$index < 25} {incr index} {
            set net [[scan_port $block scan_in\[$index\]] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                lappend core_ports $index
            }
        }
        if {[llength $core_ports] != 3} {
            error "scan_stitch: expected 3 free core scan ports at the top, found [llength $core_ports] ($core_ports)"
        }
        set plan [list clk $core_ports hclk {25}]
    }
    default {
        error "scan_stitch: no chain plan for $level"
    }
}

# scan flops by clock domain, and the clock gate of each
set domains {}
set gates {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_origin [$inst findITerm CLK]] clock gate
    if {![dict exists $plan $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
    dict set gates [$inst getName] $gate
}

set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_path w]
puts $report "# INDEX POSITION INSTANCE, then chain INDEX CLOCK FLOPS; at the top also block INDEX INSTANCE MASTER INNER_INDEX"

# Chains follow a serpentine through 5 um bands of the core, bottom to top,
# and each clock's serpentine is cut into equal runs. The flops behind one
# clock gate stay together, in the serpentine's order, and the groups follow
# each other in the order of their middles. A shift hop between two gates
# crosses the skew between their branches of the tree, and in the lane such
# hops took most of the 761 hold buffers on scan paths.
set band [expr {5 * $dbu}]
dict for {clock ports} $plan {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set groups {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        dict lappend groups [dict get $gates [$inst getName]] \
            [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst $x $y]
    }
    set ordered {}
    dict for {gate places} $groups {
        set places [lsort -index 2 $places]
        set places [lsort -integer -index 1 $places]
        set places [lsort -integer -index 0 $places]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 4}]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 5}]] / [llength $places]}]
        set row [expr {$y / $band}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $gate $places]
    }
    set ordered [lsort -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set flops {}
    foreach group $ordered {
        lappend flops {*}[lmap place [lindex $group 3] {lindex $place 3}]
    }

    set count [llength $flops]
    set chains [llength $ports]
    if {$count > 1000 * $chains} {
        error "scan_stitch: $count flops on $clock need more than $chains chains of 1000"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lrange $flops $first $last]

        # A chain that ended on a synchronizer's first stage would load that
        # stage with the scan output, so the last plain flop goes to the end.
        set end [expr {[llength $members] - 1}]
        while {$end >= 0 && [regexp {(^|[^A-Za-z0-9_])first_stage(\\?\[[0-9]+\\?\])?(\$\w+)?$} [[lindex $members $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan_stitch: chain of $clock holds synchronizer first stages only"
        }
        set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

        set index [lindex $ports $chain]
        set scan_in [scan_port $block scan_in\[$index\]]
        set scan_out [scan_port $block scan_out\[$index\]]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }

        set position 0
        foreach flop $members {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $net
            set qn [$flop findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_link_${index}_$position]
                $qn connect $net
            }
            puts $report "$index $position [$flop getName]"
            incr position
        }

        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            remove_unloaded $old
        }
        $scan_out connect $net
        puts $report "chain $index $clock [llength $members]"
        utl::report "scan_stitch: chain $index on $clock, [llength $members] flops"
    }
}

# partition chains that pass through the top
if {$level eq "guayas_hes"} {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        foreach pin [[$bterm getNet] getITerms] {
            set cell [$pin getInst]
            if {[[$cell getMaster] isBlock]} {
                regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> inner
                puts $report "block $index [$cell getName] [[$cell getMaster] getName] $inner"
            }
        }
    }
}
close $report
