# ==============================================================================
# pre_place.tcl           Archive stages placed at their bits' heights
# ==============================================================================

# Each flop of an archive stage stands, with the inverter on its output, in the
# free row nearest its bit's M6 track, so every bit runs straight through its
# four stages. The stages are fixed for global placement and released after it.
set block [ord::get_db_block]

# The spine and the channel are narrow between the slices. With the default
# 512 bins a side the placer diverged on one netlist and not on the next.
# With 256 it converged on both.
set placer_options {-bin_grid_count 256}

proc bit_height {bit} {
    set bterm [[ord::get_db_block] findBTerm "arc_in_data\[$bit\]"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_inverters {inst group} {
    set inverters {}
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal] || [$load getGroup] ne $group} continue
        if {[string match INV* [[$load getMaster] getName]]} { lappend inverters $load }
    }
    return $inverters
}

set placed 0
foreach group [$block getGroups] {
    set name [$group getName]
    if {![regexp {^u_arc_(lo|hi)_stage[1-4]$} $name -> half]} continue
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set bit_offset [expr {$half eq "lo" ? 0 : 256}]

    # Rows inside the fence, with their site grid, orientation and taken spans
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
        if {$row_y < [$fence yMin] || $row_y + [[$row getSite] getHeight] > [$fence yMax]} continue
        if {$row_x > [$fence xMin] || $row_end < [$fence xMax]} continue
        set pitch [[$row getSite] getWidth]
        set start [expr {$row_x + (([$fence xMin] - $row_x + $pitch - 1) / $pitch) * $pitch}]
        dict set rows $row_y [dict create start $start pitch $pitch orient [$row getOrient] taken {}]
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]} continue
        dict with rows [$box yMin] { lappend taken [list [$box xMin] [$box xMax]] }
    }
    set heights [lsort -integer [dict keys $rows]]

    # Flops with their inverters by bit. The clock gate and the valid copy go to
    # the middle of the fence, except in stage 1, whose valid copy stands at
    # the fence end nearest the arc_in_valid pin, because that port's net
    # feeds both halves.
    set control_height [expr {([$fence yMin] + [$fence yMax]) / 2}]
    if {[string match *stage1 $name]} {
        set valid_box [[lindex [[$block findBTerm arc_in_valid] getBPins] 0] getBBox]
        set control_height [expr {([$valid_box yMin] + [$valid_box yMax]) / 2}]
    }
    set items {}
    set grouped {}
    foreach inst [$group getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![regexp {data_out\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
        set cells [concat [list $inst] [output_inverters $inst $group]]
        lappend items [list [bit_height [expr {$bit + $bit_offset}]] $cells]
        lappend grouped {*}$cells
    }
    foreach inst [$group getInsts] {
        if {$inst ni $grouped} { lappend items [list $control_height [list $inst]] }
    }

    foreach item [lsort -integer -index 0 $items] {
        lassign $item height cells
        set width 0
        foreach cell $cells { incr width [[$cell getMaster] getWidth] }

        # Free rows, nearest to the bit first
        set found 0
        foreach row_y [lsort -command [list apply {{target a b} {
                    expr {abs($a - $target) - abs($b - $target)}}} [expr {$height - 135}]] $heights] {
            dict with rows $row_y {
                set x $start
                foreach span [lsort -integer -index 0 $taken] {
                    lassign $span left right
                    if {$x + $width > $left && $x < $right} {
                        set x [expr {$start + (($right - $start + $pitch - 1) / $pitch) * $pitch}]
                    }
                }
                if {$x + $width <= [$fence xMax]} {
                    foreach cell $cells {
                        $cell setOrient $orient
                        $cell setLocation $x $row_y
                        $cell setPlacementStatus FIRM
                        set right [expr {$x + [[$cell getMaster] getWidth]}]
                        lappend taken [list $x $right]
                        set x $right
                        incr placed
                    }
                    set found 1
                }
            }
            if {$found} break
        }
        if {!$found} {
            error "pre_place: no room in $name for [[lindex $cells 0] getName]"
        }
    }
}
puts "pre_place: $placed archive cells placed"
