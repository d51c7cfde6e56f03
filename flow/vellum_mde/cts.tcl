# ==============================================================================
# cts.tcl                 Block clock trees, slice branches and repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl
source $::env(FLOW_DIR)/scripts/clock_repeaters.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock_balance.tcl

read_stage 3_3_place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]

# The platform estimates clock wires at 51 ohm/um. The trees run on M4 to M7,
# so the estimate takes M5 (19 ohm/um). setRC.tcl resets it at every read of
# the constraints.
proc clock_wires {} {
    set_wire_rc -clock -layer M5
}
clock_wires

proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Archive output ports
# ------------------------------------------------------------------------------

# Stage 4 drives about 240 um of don't-touch M6 to each east pin, which a
# BUFx2 takes to over 900 ps of slew. A larger buffer leaves no room for two
# bits in a fence row, so each port buffer is sized up and moved out of its
# fence, just east of it at its bit's height. The resizer leaves these
# buffers alone because their nets are don't-touch.
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set resized 0
foreach bterm [$block getBTerms] {
    if {![string match arc_out_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst  [$iterm getInst]
        set group [$inst getGroup]
        if {![string match BUF* [[$inst getMaster] getName]] || $group eq "NULL"} continue
        set fence [lindex [[$group getRegion] getBoundaries] 0]
        $group removeInst $inst
        $inst swapMaster $port_buffer
        $inst setLocation [expr {[$fence xMax] + [microns 0.5]}] [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "cts: $resized archive output buffers resized to [$port_buffer getName]"

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, and the map former's
# carry-save adders hang 1,150 inputs on one TIELO. Its slew reaches the
# adders' outputs on routed parasitics, so every load gets a tie of its own.
set tie_ports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { dict set tie_ports "[$master getName]/[$mterm getName]" 1 }
    }
}
foreach port [dict keys $tie_ports] {
    repair_tie_fanout $port
}

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# buffer_ports skips scan_en and scan_mode because both are held by case
# analysis. Each gets a buffer at its pin, and the held values are lifted
# while the nets are repaired, so the 4,300 scan enables get a buffer tree.
foreach name {scan_en scan_mode} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {([$box yMax] + 2 * $dbu) / double($dbu)}]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ${name}_port_buffer
}
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_constraints
clock_wires

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The slices' clock pins are taken off the clock nets, so that the tree builder
# balances the top's registers alone. They are hung on the trunk afterwards,
# ahead of a delay chain. The archive stages stay on the register tree,
# because the port budgets count from the mean arrival, which their 2,055
# registers would otherwise pull away from the other port registers.
set slice_pins [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock {clk ring_clk} {
        set iterm [$inst findITerm $clock]
        dict lappend slice_pins $clock $iterm
        $iterm disconnect
    }
}

repair_clock_inverters

# The root nets are built without their default NDR, because repair after the
# tree stops on ODB-0445 with it. With both corners loaded the builder finds
# no master for its dummy loads (CTS-0118), so it balances without them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The map former's registers spread along the spine, and the builder hung one
# of them far from its leaf buffer: u_map_former/partial_rows[255] took
# 110.5 ps of clock slew at TT against 60 ps in the block's first sign-off.
split_far_sinks 60.0
global_connect

estimate_parasitics -placement
detailed_placement
write_stage 4_1_tree

# ------------------------------------------------------------------------------
# Slice branches and delay chains
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement

set tree_buffer  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set chain_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc add_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    return $net
}

# A chain of count buffers from a net to the given loads, at one place. The
# chain of an earlier call under the same name is removed first.
proc set_chain {name source loads count x y} {
    global chain_buffer
    set block [ord::get_db_block]
    set old {}
    foreach inst [$block getInsts] {
        if {[string match ${name}_* [$inst getName]]} { lappend old $inst }
    }
    foreach inst $old {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set net $source
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [add_buffer ${name}_$stage $chain_buffer $net $x $y]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# The tree builder runs each clock up the spine through long-wire buffers to a
# split near the middle. The slice pins hang on that split net through one
# buffer where the spine crosses the channel, and a delay chain is put between
# the split and the rest of the tree. The crossing is taken from the slices,
# and the two clocks' buffers stand 3 um either side of its centre.
set die [$block getDieArea]
set spine_west    [$die xMax]
set spine_east    [$die xMin]
set channel_south [$die yMax]
set channel_north [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
        set spine_west [expr {min($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {max($spine_east, [$box xMin])}]
    }
    if {[$box yMin] == [$die yMin]} {
        set channel_south [expr {min($channel_south, [$box yMax])}]
    } else {
        set channel_north [expr {max($channel_north, [$box yMin])}]
    }
}
set spine_centre   [expr {($spine_west + $spine_east) / 2.0 / $dbu}]
set channel_centre [expr {($channel_south + $channel_north) / 2.0 / $dbu}]
set branches [dict create \
    clk      [list [expr {$spine_centre - 3.0}] [expr {$channel_centre - 1.5}]] \
    ring_clk [list [expr {$spine_centre + 3.0}] [expr {$channel_centre + 1.5}]]]
puts [format "cts: spine centre x = %.3f um, channel centre y = %.3f um" $spine_centre $channel_centre]

dict for {clock place} $branches {
    lassign $place x y
    set net [[$block findBTerm $clock] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set driver [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm Y] getNet]
    }
    set split $net

    # One buffer beside each slice pin keeps the pin's slew low, because the
    # slice's own tree starts right behind it.
    set slice_net [add_buffer ${clock}_slices $tree_buffer $split $x $y]
    foreach iterm [dict get $slice_pins $clock] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set side [expr {$pin_x < [microns $x] ? 1.0 : -2.0}]
        set pin_net [add_buffer ${clock}_[$inst getName] $tree_buffer $slice_net \
            [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
        $iterm connect $pin_net
    }

    # The chain is first measured with four stages, then set to the count that
    # puts the top's mean arrival one slice latency after the slice pins.
    set latency   [view_latency $clock WC]
    set slice_pin [[lindex [dict get $slice_pins $clock] 0] getName]
    set_chain ${clock}_delay $split $loads 0 $x $y
    estimate_parasitics -placement
    set bare [register_mean $clock WC]
    set_chain ${clock}_delay $split $loads 4 $x $y
    estimate_parasitics -placement
    set stage_delay [expr {([register_mean $clock WC] - $bare) / 4.0}]
    set wanted [expr {[arrival $clock $slice_pin WC] + $latency - $bare}]
    set count [expr {max(0, round($wanted / $stage_delay))}]
    if {$count > 40} {
        error "cts: $clock needs a chain of $count stages for $wanted ps"
    }
    set_chain ${clock}_delay $split $loads $count $x $y
    estimate_parasitics -placement
    puts [format "cts: %s split at %s, slice latency %.1f ps, chain of %d stages at %.1f ps for %.1f ps, tree alone %.1f ps" \
        $clock [$split getName] $latency $count $stage_delay $wanted $bare]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Reference pins follow the tree, branches included.
read_constraints
clock_wires
estimate_parasitics -placement

proc report_latencies {prefix} {
    global slice_pins
    foreach corner $::env(CORNERS) {
        foreach clock {clk ring_clk} {
            set pins {}
            foreach iterm [dict get $slice_pins $clock] {
                lappend pins [format %.1f [arrival $clock [$iterm getName] $corner]]
            }
            puts [format "%s %s %s top mean %.1f ps, slice pins %s ps" $prefix $corner $clock \
                [register_mean $clock $corner] [join $pins " "]]
        }
    }
}

report_latencies "cts: before repair,"
report_clock_skew
report_slacks "cts: before repair,"

repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -scenes $corner -format full_clock_expanded
}

report_latencies "cts:"
report_slacks "cts:"
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
    incr cells
}
puts "cts: $cells cells"

write_stage 4_1_cts
