# ==============================================================================
# clock_repeaters.tcl     Repeaters to far register clock pins
# ==============================================================================

# A register clock pin farther than the limit (Manhattan) from the buffer that
# drives it gets a chain of BUFx4 repeaters, one each limit along the way.
# Buffer inputs and SRAM pins are left alone, because a repeater above a leaf
# would shift its whole subtree.
proc split_far_sinks {limit_um} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] ok dx dy
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set sink_master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(DFF|SDF)} $sink_master]} continue
            lassign [$iterm getAvgXY] ok sx sy
            set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
            if {$distance > $limit_um} {
                lappend far [list $iterm $net $dx $dy $sx $sy $distance]
            }
        }
    }
    set count 0
    foreach sink $far {
        lassign $sink iterm net dx dy sx sy distance
        set stages [expr {int(ceil($distance / $limit_um)) - 1}]
        set feed $net
        for {set k 1} {$k <= $stages} {incr k} {
            set x [expr {int($dx + ($sx - $dx) * $k / ($stages + 1.0))}]
            set y [expr {int($dy + ($sy - $dy) * $k / ($stages + 1.0))}]
            set buffer [odb::dbInst_create $block $master clksplit_$count]
            set out    [odb::dbNet_create $block clksplit_net_$count]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $out
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed $out
            incr count
        }
        $iterm disconnect
        $iterm connect $feed
        puts [format "cts: %s %.1f um from its clock driver, %d repeaters" \
            [$iterm getName] $distance $stages]
    }
    puts "cts: $count clock repeaters at [llength $far] far register sinks"
}
