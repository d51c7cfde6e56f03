# ==============================================================================
# place.tcl               Global placement, scan stitch and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 3_1_scan

set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The global placer and the repair leave some cells over hardened blocks, out
# of reach of legalization. Each is moved just past the nearest block edge
# that does not lie on the die edge.
proc pull_off_blocks {} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach limit $blocks {
            if {$x <= [$limit xMin] || $x >= [$limit xMax] || $y <= [$limit yMin] || $y >= [$limit yMax]} continue
            set moves {}
            if {[$limit xMin] > [$die xMin]} { lappend moves [list [expr {$x - [$limit xMin]}] [expr {[$limit xMin] - [$box getDX] - 1000}] [$box yMin]] }
            if {[$limit xMax] < [$die xMax]} { lappend moves [list [expr {[$limit xMax] - $x}] [expr {[$limit xMax] + 1000}] [$box yMin]] }
            if {[$limit yMin] > [$die yMin]} { lappend moves [list [expr {$y - [$limit yMin]}] [$box xMin] [expr {[$limit yMin] - [$box getDY] - 1000}]] }
            if {[$limit yMax] < [$die yMax]} { lappend moves [list [expr {[$limit yMax] - $y}] [$box xMin] [expr {[$limit yMax] + 1000}]] }
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    puts "place: $moved cells moved off hardened blocks"
}

# Scan flops may be resized, but only within SDFH, which the chain scripts
# look for.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

# A level may place cells of its own first, and add placer options
set placer_options {}
set pre_place $::env(FLOW_DIR)/$level/pre_place.tcl
if {[file exists $pre_place]} {
    source $pre_place
}

# Global placement diverges on fences (GPL-0324), and fails on one whose cells
# are all fixed. Fences whose cells are placed in advance are therefore lifted
# for it, and restored with their cells released afterwards.
set lifted {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set members [$group getInsts]
    set movable 0
    foreach inst $members {
        if {![$inst isFixed]} { incr movable }
    }
    if {$movable} continue
    set box [lindex [$region getBoundaries] 0]
    lappend lifted [list [$group getName] [$region getRegionType] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    foreach inst $members {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# The pins are placed by the floorplan, so the placer reads them. With
# -skip_io it also ran neither timing- nor routability-driven, without a
# warning. Timing-driven placement of the slice then crashed in its second
# repair (signal 8 in the detailed placer's macro check, while it buffered a
# net), so placement is routability-driven only and the repair below closes
# timing.
global_placement -density $::env(DENSITY) -routability_driven {*}$placer_options

foreach fence $lifted {
    lassign $fence name type x_min y_min x_max y_max members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
}
puts "place: [llength $lifted] fences lifted for global placement"

pull_off_blocks
source $::env(FLOW_DIR)/scripts/stitch.tcl

# Synthesis gives each constant one tie cell, which drove over 1,000 inputs.
# Each input gets a tie cell of its own beside it.
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} { lappend ties $master }
}
foreach master [lsort -unique $ties] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 0.5 $master/$port
}

write_stage 3_2_gplace

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The port buffers get their supplies before fence_ports makes some of them
# don't-touch, because global_connect passes over a don't-touch cell (ODB-0383).
# The block's 513 archive channel buffers were left with open supply pins.
buffer_ports -inputs -outputs
global_connect
source $::env(FLOW_DIR)/scripts/fence_ports.tcl
repair_design
repair_timing -setup -skip_last_gasp

pull_off_blocks
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Stop on any endpoint that is not timed
sta::with_output_to_variable setup_check {
    check_setup -verbose -unconstrained_endpoints
}
if {[string trim $setup_check] ne ""} {
    puts $setup_check
    error "place: unconstrained endpoints"
}

report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

set cells 0
set taps  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
        incr taps
    } else {
        incr cells
    }
}
puts "place: $cells cells, $taps taps and endcaps"
puts [format "place: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_stage 3_3_place
