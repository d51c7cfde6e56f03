# ==============================================================================
# fence_ports.tcl         Port cells of fenced registers join the fence
# ==============================================================================

# A port that serves a fenced register (the archive stages) has its buffer and
# any inverter moved into the fence, at the port's height, and the port net is
# left unbuffered: no cell can stand over the slices that it crosses.
set block [ord::get_db_block]

proc fence_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} { return "" }
    return $group
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port_net [$bterm getNet]
    set net   $port_net
    set path  {}
    set group ""
    for {set step 0} {$step < 4 && $group eq "" && $net ne "NULL"} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set toward_port [expr {[$bterm getIoType] eq "INPUT" ? ![$iterm isOutputSignal] : [$iterm isOutputSignal]}]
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
        set net [[$next findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
    }
    if {$group eq "" || ![llength $path]} continue

    set fence [lindex [[$group getRegion] getBoundaries] 0]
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
puts "fence_ports: $moved port cells moved into fences"
