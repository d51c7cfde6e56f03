# ==============================================================================
# fence_ports.tcl         Port cells of fenced registers
# ==============================================================================

# The buffer and any inverter of a port that serves a fenced register (the
# archive stages) join the fence at the port's height, except that the buffer
# of an input on the west edge stands in the west channel. The nets on either
# side are don't-touch, so that no repair buffer lands over a slice.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc fence_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return "" }
    return $group
}

proc fence_box {group} {
    return [lindex [[$group getRegion] getBoundaries] 0]
}

proc port_height {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Port chains
# ------------------------------------------------------------------------------

# Each port is followed through buffers and inverters to the first fenced
# register, as {bterm port_net fence cells}.
set chains {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set input    [expr {[$bterm getIoType] eq "INPUT"}]
    set port_net [$bterm getNet]
    set net      $port_net
    set path     {}
    set group    ""
    for {set step 0} {$step < 4 && $group eq "" && $net ne "NULL"} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set toward_port [expr {$input ? ![$iterm isOutputSignal] : [$iterm isOutputSignal]}]
            if {!$toward_port} continue
            if {[fence_of $inst] ne ""} {
                set group [fence_of $inst]
                break
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next $inst
            }
        }
        if {$group ne "" || $next eq ""} break
        lappend path $next
        set net [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
    if {$group eq "" || ![llength $path]} continue
    lappend chains [list $bterm $port_net $group $path]
}

set west_inputs {}
foreach chain $chains {
    set bterm [lindex $chain 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$bterm getIoType] eq "INPUT" && [$box xMin] == [$die xMin]} {
        lappend west_inputs $chain
    }
}

# ------------------------------------------------------------------------------
# West channel
# ------------------------------------------------------------------------------

# The channel lies between the two hardened blocks on the west edge. Each
# buffered bit leaves its M6 track on M7, drops to its buffer in the channel
# and rises back, so the wire from the pin to the buffer and the one from the
# buffer to stage 1 both carry the bit's distance from the channel. The pin's
# wire is driven by the SDC's BUFx2 and stays under port_limit, because beside
# another archive wire it reached 0.41 ns of slew at 183 um (Block Route and
# First Sign-Off Run, section 16). Within that, each buffer stands as far
# east as its bit's pin wire allows, up to the point where its two wires are
# equal, so that the buffer's wire to stage 1 is as short as it can be. Bits
# of up to about 48 um from the channel then keep both wires under
# segment_limit. The farthest, about 67 um out, drive up to 235 um, the run
# from stage 4 to the east pins that the specification allows.
#
# With the far bits placed first at the middle of windows that they could
# not meet, nearer bits were pushed west and drove up to 227 um to stage 1,
# where eight stage-1 inputs read 0.32 to 0.36 ns of slew at SS in sign-off
# (Block Route and First Sign-Off Run, section 18). The bits' targets differ
# by their drops, so the M7 drops spread over about 45 um of the channel.
set segment_limit 190.0
set port_limit    140.0
set in_channel [dict create]
if {[llength $west_inputs]} {
    set west_blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$die xMin]} {
            lappend west_blocks $inst
        }
    }
    if {[llength $west_blocks] != 2} {
        error "fence_ports: [llength $west_blocks] hardened blocks on the west edge, not 2"
    }
    set west_blocks [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west_blocks]
    lassign $west_blocks south_block north_block
    set channel_bottom [[$south_block getBBox] yMax]
    set channel_top    [[$north_block getBBox] yMin]
    set channel_end    [expr {min([[$south_block getBBox] xMax], [[$north_block getBBox] xMax]) - 2 * $dbu}]

    # Channel rows, south to north, as {y orientation}
    set channel_rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set row_top [expr {$row_y + [[$row getSite] getHeight]}]
        if {$row_y < $channel_bottom || $row_top > $channel_top || $row_x > [$die xMin] + $dbu} continue
        lappend channel_rows [list $row_y [$row getOrient]]
    }
    set channel_rows [lsort -integer -index 0 -unique $channel_rows]
    if {[llength $channel_rows] < 3 || $channel_end - [$die xMin] < 10 * $dbu} {
        error "fence_ports: no room in the west channel"
    }
    puts [format "fence_ports: west channel from y = %.3f to %.3f um, %d rows, buffers west of x = %.3f um" \
        [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}] \
        [llength $channel_rows] [expr {$channel_end / double($dbu)}]]

    # Sides by fence
    set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
    set sides [dict create south {} north {} middle {}]
    foreach chain $west_inputs {
        lassign $chain bterm port_net group path
        set above 0
        set below 0
        set groups [list $group]
        foreach iterm [[[[lindex $path 0] findITerm Y] getNet] getITerms] {
            set load_group [fence_of [$iterm getInst]]
            if {$load_group ne ""} { lappend groups $load_group }
        }
        foreach load_group [lsort -unique $groups] {
            if {[[fence_box $load_group] yMin] >= $channel_middle} { incr above } else { incr below }
        }
        set side [expr {$above && $below ? "middle" : ($above ? "north" : "south")}]
        dict lappend sides $side [list [port_height $bterm] $chain]
    }

    # Places in columns along the channel, each column one buffer a row of
    # the side, two buffer widths apart. A bit's target is the point where its
    # two wires are equal, or, where the pin's wire would then be over
    # port_limit, the point where it meets port_limit. The far bits, whose
    # targets are fixed by their drops, choose first, and each bit takes the
    # free column nearest its target that keeps its pin wire within the limit.
    set channel_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set half [expr {[llength $channel_rows] / 2}]
    set column_end [expr {min($channel_end - [$channel_buffer getWidth], [$die xMin] + round($port_limit * $dbu))}]
    set pitch [expr {2 * [$channel_buffer getWidth]}]
    set longest_port   0
    set longest_buffer 0
    set over_segment   0
    set outside 0
    dict for {side items} $sides {
        if {![llength $items]} continue
        switch $side {
            south  { set rows [lrange $channel_rows 0 [expr {$half - 1}]] }
            north  { set rows [lrange $channel_rows end-[expr {$half - 1}] end] }
            middle { set rows [list [lindex $channel_rows $half]] }
        }
        set row_y [lindex $rows [expr {[llength $rows] / 2}] 0]

        set places {}
        for {set x [expr {[$die xMin] + $site_width}]} {$x <= $column_end} {incr x $pitch} {
            set x [expr {[$die xMin] + round(($x - [$die xMin]) / double($site_width)) * $site_width}]
            lappend places $x
        }
        set used [lrepeat [llength $places] 0]

        set targets {}
        foreach item $items {
            lassign $item height chain
            set group   [lindex $chain 2]
            set drop    [expr {abs($height - $row_y)}]
            set fence_x [[fence_box $group] xMin]
            set high    [expr {[$die xMin] + round($port_limit * $dbu) - $drop}]
            set equal   [expr {([$die xMin] + $fence_x) / 2}]
            lappend targets [list $drop [expr {min($high, $equal)}] $high $fence_x $chain]
        }

        foreach target [lsort -integer -decreasing -index 0 $targets] {
            lassign $target drop want high fence_x chain
            lassign $chain bterm port_net group path
            set best -1
            foreach inside {1 0} {
                for {set column 0} {$column < [llength $places]} {incr column} {
                    set x [lindex $places $column]
                    if {[lindex $used $column] >= [llength $rows]} continue
                    if {$inside && $x > $high} continue
                    if {$best < 0 || abs($x - $want) < abs([lindex $places $best] - $want)} {
                        set best $column
                    }
                }
                if {$best >= 0} break
            }
            if {$best < 0} {
                error "fence_ports: no channel place left for [$bterm getName]"
            }
            set x [lindex $places $best]
            if {$x > $high} { incr outside }
            lassign [lindex $rows [lindex $used $best]] buffer_y orient
            lset used $best [expr {[lindex $used $best] + 1}]
            set port_wire   [expr {$x - [$die xMin] + $drop}]
            set buffer_wire [expr {$fence_x - $x + $drop}]
            set longest_port   [expr {max($longest_port, $port_wire)}]
            set longest_buffer [expr {max($longest_buffer, $buffer_wire)}]
            if {$buffer_wire > round($segment_limit * $dbu)} { incr over_segment }

            set buffer [lindex $path 0]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                error "fence_ports: [$bterm getName] has no buffer at its pin"
            }
            $buffer swapMaster $channel_buffer
            $buffer setOrient $orient
            $buffer setLocation $x $buffer_y
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
            set_dont_touch [sta::find_net [[[$buffer findITerm Y] getNet] getName]]
            dict set in_channel [$bterm getName] 1
        }
    }
    puts [format "fence_ports: %d buffer wires over %.0f um, %d pin wires over %.0f um" \
        $over_segment $segment_limit $outside $port_limit]
    puts [format "fence_ports: longest wire from a pin %.1f um, from a channel buffer %.1f um" \
        [expr {$longest_port / double($dbu)}] [expr {$longest_buffer / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Fence cells
# ------------------------------------------------------------------------------

set moved 0
foreach chain $chains {
    lassign $chain bterm port_net group path
    if {[dict exists $in_channel [$bterm getName]]} {
        set path [lrange $path 1 end]
    }
    set fence [fence_box $group]
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {min(max([$port_box yMin], [$fence yMin]), [$fence yMax] - 270)}]
    set x [expr {([$fence xMin] + [$fence xMax]) / 2}]
    foreach inst $path {
        $group addInst $inst
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    set_dont_touch [sta::find_net [$port_net getName]]
}
puts "fence_ports: [dict size $in_channel] buffers in the west channel, $moved port cells moved into fences"
