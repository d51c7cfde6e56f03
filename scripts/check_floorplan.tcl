# ==============================================================================
# check_floorplan.tcl     Placed design against floorplan and scan targets
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$level_dir/3_3_place.odb"}]
if {![file exists $odb_file]} {
    error "check_floorplan: $odb_file is missing"
}
read_db $odb_file
read_libraries
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc port_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {name} {
    global die
    set box [port_box $name]
    if {![llength $box]} { return none }
    lassign $box layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {$level eq "mde_slice"} {
    puts "utilization: the final routed slice is held to 54%"
}

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

set flavours [dict create]
set counted 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr counted
    }
}
set slvt [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $counted : 0.0}]
puts [format "threshold voltages: %s, SLVT %.1f%% of %d cells" $flavours $slvt $counted]
if {$slvt > 28.0} {
    fail [format "SLVT is %.1f%% of the cells, above 28%%" $slvt]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "[$inst getName] is turned by 90 degrees ([$inst getOrient])"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "[$inst getName] lies outside the die"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fail "[$a getName] overlaps [$b getName]"
        }
    }
}

if {$level eq "mde_slice"} {
    set counts [dict create fakeram_256x128 0 fakeram_256x64 0]
    set row_bottom [$die yMax]
    foreach inst $macros {
        dict incr counts [[$inst getMaster] getName]
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
        if {[[$inst getBBox] yMax] < [$die yMax] - 0.1 * $dbu && [[$inst getMaster] getName] eq "fakeram_256x128"} {
            fail "[$inst getName] is not in the SRAM row along the north edge"
        }
    }
    if {[dict get $counts fakeram_256x128] != 7 || [dict get $counts fakeram_256x64] != 2} {
        fail "SRAM row holds $counts"
    }
} else {
    foreach {name orient} {u_slice_nw R0 u_slice_ne MY u_slice_sw MX u_slice_se R180} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no slice $name"
        } elseif {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Slice cells stay 2 um below the SRAM row and out of its pin gaps, and block
# cells stay off the slices.
set misplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    if {$level eq "mde_slice"} {
        if {[$box yMax] > $row_bottom - 2 * $dbu} { incr misplaced }
        continue
    }
    foreach macro $macros {
        set limit [$macro getBBox]
        if {[$box xMin] < [$limit xMax] && [$box xMax] > [$limit xMin] &&
            [$box yMin] < [$limit yMax] && [$box yMax] > [$limit yMin]} {
            incr misplaced
            break
        }
    }
}
if {$misplaced} {
    fail "$misplaced cells stand in a macro keep-out"
}

if {$level eq "mde_slice"} {
    set m6_free 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= [$die yMin] &&
            [$box yMax] >= $row_bottom && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            set m6_free 1
        }
    }
    if {!$m6_free} {
        fail "M6 is not kept out of the logic band"
    }
} else {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match u_arc_* [$group getName]]} continue
        set fence [lindex [$region getBoundaries] 0]
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
                [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
                fail "[$inst getName] stands outside its fence [$group getName]"
            }
        }
        if {[llength [$group getInsts]] == 0} {
            fail "fence [$group getName] is empty"
        }
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $name]
    if {$level eq "mde_slice"} {
        set wanted [expr {[string match bnd_ch_* $name] ? "south" : "east"}]
    } else {
        switch -glob -- $name {
            s_axis_det_* - scan_* - clk - rst_n { set wanted south }
            m_axis_map_* - ring_*               { set wanted north }
            arc_in_*                            { set wanted west }
            arc_out_*                           { set wanted east }
            default                             { set wanted unknown }
        }
    }
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    }
}

if {$level eq "vellum_mde"} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^arc_in_(.*)$} $name -> rest]} continue
        lassign [port_box $name] layer x0 y0
        lassign [port_box arc_out_$rest] out_layer ox0 oy0
        if {$layer ne "M6" || $out_layer ne "M6" || $y0 != $oy0} {
            fail "arc_out_$rest does not leave at the height and layer of $name"
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        fail "[$inst getName] ($master) cannot be scanned"
    }
}

# The next scan input or scan output port behind a net, looking through the
# buffers and inverters that port buffering and repair put on the chain.
proc chain_successor {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                return [list pin $iterm]
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return none
}

set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {1} {
        lassign [chain_successor $net] kind next
        if {$kind eq "none"} {
            fail "chain $chain breaks after $length flops"
            break
        }
        if {$kind eq "port"} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$next getName]"
            }
            break
        }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [string map {scan_in scan_out} [[$next getMTerm] getName]]
            set net [[$inst findITerm $pin] getNet]
            incr length
            continue
        }
        if {[dict exists $on_chain $inst]} {
            fail "chain $chain loops at [$inst getName]"
            break
        }
        dict set on_chain $inst $chain
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
        }
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {[llength $clocks] > 1} {
        fail "chain $chain mixes clocks $clocks"
    }
    puts "chain $chain: $length on [join $clocks ,]"
    incr chains
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
if {$off_chain} {
    fail "$off_chain flops are on no chain"
}
puts "scan: [llength $flops] flops on $chains chains"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    fail "$unpowered supply pins are not on a supply net"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [expr {$level eq "mde_slice" ? 6 : 7}]
if {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != $top_layer} {
    fail "routing layers are M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], not M2 to M$top_layer"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $level FAILED ($failures)"
    exit 1
}
puts "check_floorplan: $level passed"
