# ==============================================================================
# stitch.tcl              Scan chains by clock, branch and location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Moves a scan output port off its tie-low net onto the chain's last net, and
# removes the tie cell once nothing else uses it.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
    }
}

proc clock_of {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] sees [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

# ------------------------------------------------------------------------------
# Flops and synchronizers
# ------------------------------------------------------------------------------

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set domain $inst [clock_of $inst]
}

# A synchronizer's first stage takes D from another clock or an asynchronous
# port. Its second stage follows it at once on the chain, so no chain ends on
# a first stage. A crossing register with no flop behind it pairs with nothing.
set asynchronous_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set second_stage [dict create]
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind from
    set first 0
    if {$kind eq "inst" && [dict exists $domain $from]} {
        set first [expr {[dict get $domain $from] ne [dict get $domain $inst]}]
    } elseif {$kind eq "port"} {
        set first [expr {[$from getName] in $asynchronous_inputs}]
    }
    if {!$first} continue
    foreach other $flops {
        if {[source_of [[$other findITerm D] getNet]] eq [list inst $inst]} {
            dict set second_stage $inst $other
        }
    }
}
set seconds [dict values $second_stage]

# ------------------------------------------------------------------------------
# Order by clock branch and location
# ------------------------------------------------------------------------------

# Position along a serpentine through 5 um bands, west to east, then east to
# west
proc serpentine {x y} {
    global dbu
    set band [expr {int($y / (5.0 * $dbu))}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# Each clock gate's registers form one run of the chain. The gated branches
# arrive up to 135 ps away from the ungated registers at the tree stage, and
# with the chain taken by location alone, 788 of the slice's 1,057 hold
# misses there were scan inputs fed across a branch, which took most of the
# tree stage's 5,239 hold buffers. A run follows the serpentine inside its
# branch, and the runs follow each other by the serpentine place of their
# centres.
proc ordered {insts} {
    global second_stage seconds
    set runs [dict create]
    foreach inst $insts {
        if {$inst in $seconds} continue
        set branch [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend runs $branch [list {*}[serpentine $x $y] $inst $x $y]
    }
    set keyed {}
    dict for {branch members} $runs {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 3]}]
            set sum_y [expr {$sum_y + [lindex $member 4]}]
        }
        set count [llength $members]
        lappend keyed [list {*}[serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $members]
    }
    set order {}
    foreach run [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lindex $run 2]]] {
            set inst [lindex $item 2]
            lappend order $inst
            if {[dict exists $second_stage $inst]} {
                lappend order [dict get $second_stage $inst]
            }
        }
    }
    return $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $::env(LEVEL_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_CHAINS) {
    set members {}
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock} { lappend members $inst }
    }
    set order [ordered $members]
    if {![llength $order]} { error "no flops on $clock for chains $chains" }

    set count [llength $chains]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set stop [expr {($index + 1) * [llength $order] / $count}]
        if {$stop < [llength $order] && [dict exists $second_stage [lindex $order [expr {$stop - 1}]]]} {
            incr stop
        }
        set segment [lrange $order $start [expr {$stop - 1}]]
        set start $stop

        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $segment {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst QN]
        }
        drive_port "scan_out\[$chain\]" $previous

        puts "stitch: chain $chain on $clock, [llength $segment] flops"
        puts $report "chain $chain $clock [llength $segment]"
        foreach inst $segment {
            puts $report "  [$inst getName]"
        }
    }
}
close $report

# ------------------------------------------------------------------------------
# Hardened slices
# ------------------------------------------------------------------------------

# Each slice keeps its own four chains, on the block's scan ports 4k to 4k+3.
foreach {name slot} {u_slice_nw 0 u_slice_ne 1 u_slice_sw 2 u_slice_se 3} {
    set slice [$block findInst $name]
    if {$slice eq "NULL"} continue
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $slot + $chain}]
        set si [$slice findITerm "scan_in\[$chain\]"]
        $si disconnect
        $si connect [port_net "scan_in\[$port\]"]
        drive_port "scan_out\[$port\]" [output_net $slice "scan_out\[$chain\]"]
        puts "stitch: chain $port through $name"
    }
}
