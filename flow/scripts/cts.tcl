# ==============================================================================
# cts.tcl                 Clock tree, SRAM branch and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl
source $::env(FLOW_DIR)/scripts/clock_repeaters.tcl

read_stage 3_3_place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so the estimate takes M5 (19 ohm/um). setRC.tcl resets it at every read
# of the constraints.
proc clock_wires {} {
    set_wire_rc -clock -layer M5
}
clock_wires

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# buffer_ports skips scan_en and scan_mode because both are held by case
# analysis, and the resizer leaves a net that a port drives alone. Each gets a
# buffer at its pin and the held values are lifted while the nets are
# repaired, so the 12,000 scan enables get a buffer tree.
foreach name {scan_en scan_mode} {
    set bterm [$block findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] - 2 * $dbu) / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ${name}_port_buffer
}
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_constraints
clock_wires

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on an early branch of the register tree afterwards.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}

repair_clock_inverters

# The root nets are built without their default NDR, because repair after the
# tree stops on ODB-0445 with it. With both corners loaded the builder finds
# no master for its dummy loads (CTS-0118), so it balances without them.
#
# Trunk wires get a buffer at least every 100 um. Unbuffered, a level-1 net
# ran 300 um of global route to its leaves, whose inputs then read twice the
# tree stage's slew, and the raw-data clock gate arrived 97 ps later at the
# global route than at the tree stage. With the limit the gap was 53 ps and
# the global route read -184.8 ps of setup before repair, against -297.1 ps
# (Slice Back End of the Frozen RTL, section 15).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -distance_between_buffers 100

# The builder clusters a register that sits far from the others of its clock
# with the nearest group: the ring_clk register of ring_rst_n, placed at its
# port, hung 139 um from its leaf buffer and took 104 ps of clock slew at TT
# against 60 ps.
split_far_sinks 60.0
global_connect

estimate_parasitics -placement
detailed_placement
write_stage 4_1_tree

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------

# Port budgets and latencies are measured on the built tree from here on.
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement

# Mean late arrival at the registers that drive each SRAM's inputs, at the
# slow corner, in ps.
proc feeding_latency {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set pin [sta::find_pin [$iterm getName]]
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            set clock_pin [sta::find_pin "[get_full_name $start]/CLK"]
            if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
            set time [clock_arrival $clock_pin]
            if {$time ne ""} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    if {!$count} { return "" }
    return [expr {$sum / $count}]
}

# Rising arrival of clk at a pin at the slow corner, midway between early and
# late as the port budgets take it, in ps
proc clock_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} { return "" }
    set corners [dict get $times clk]
    set corner [expr {[dict exists $corners WC] ? "WC" : [lindex [dict keys $corners] 0]}]
    return [sta::time_sta_ui [dict get $corners $corner]]
}

# Whether a clock gate stands between a clock buffer and the root. A gated
# buffer is never a tap, since an SRAM on it would stop with the gate.
proc behind_gate {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clock tree buffer outputs in the logic band, as taps {iterm x y arrival}
proc tree_taps {} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]] || [behind_gate $inst]} continue
        set iterm [$inst findITerm Y]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok x y
        set time [clock_arrival [sta::find_pin [$iterm getName]]]
        if {$time eq ""} continue
        lappend taps [list $iterm $x $y $time]
    }
    return $taps
}

# The tap within 80 um across whose arrival is nearest to the one wanted,
# with 0.1 ps a micron of distance from the branch buffer to break ties
proc nearest_tap {taps pin_x band_top wanted} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap iterm x y time
        if {abs($x - $pin_x) > 80 * $dbu} continue
        set distance [expr {(abs($x - $pin_x) + abs($band_top - $y)) / double($dbu)}]
        set cost [expr {abs($time - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# Each SRAM gets a BUFx12 at the top of the logic band, below its clock pin,
# fed from a tree tap. The branch delay is taken as 60 ps first, and the tap
# is then chosen again up to three times with the branch delay measured on
# the last one. A leaf tap near the row arrives too late, so taps from the
# upper levels of the tree anywhere in the band are candidates.
set sram_lead   40.0
set sram_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {$sram_bottom - 2 * $dbu}]
sta::worst_slack_cmd max
puts [format "cts: clk mean latency %.1f ps at WC" [mean_clock_arrival clk WC]]
set taps [tree_taps]
puts "cts: [llength $taps] tree taps"

set branches {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set feeding [feeding_latency $inst]
    if {$feeding eq ""} { error "cts: no register feeds [$inst getName]" }
    set target [expr {$feeding - $sram_lead}]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set tap [nearest_tap $taps $pin_x $band_top [expr {$target - 60.0}]]
    if {$tap eq ""} { error "cts: no tree tap near [$inst getName]" }

    set name   [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$name]
    set net    [odb::dbNet_create $block sram_clk_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $tap 0] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($band_top - 0.3 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend branches [list $inst $buffer $target $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

for {set pass 1} {$pass <= 3} {incr pass} {
    set retapped {}
    foreach branch $branches {
        lassign $branch inst buffer target tap
        set arrival [clock_arrival [sta::find_pin [$inst getName]/clk]]
        set tap_now [clock_arrival [sta::find_pin [[lindex $tap 0] getName]]]
        set buffer_in [clock_arrival [sta::find_pin [$buffer getName]/A]]
        set branch_time [expr {$arrival - [lindex $tap 3]}]
        puts [format "cts: pass %d %s arrival %.1f ps (tap %.1f, loaded %.1f, buffer input %.1f)" \
            $pass [$inst getName] $arrival [lindex $tap 3] $tap_now $buffer_in]
        if {abs($arrival - $target) > 10.0} {
            lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
            set tap [nearest_tap $taps $pin_x $band_top [expr {$target - $branch_time}]]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [[lindex $tap 0] getNet]
        }
        lappend retapped [list $inst $buffer $target $tap]
    }
    set branches $retapped
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

puts "cts: SRAM clock arrivals at the slow corner (ps)"
foreach branch $retapped {
    lassign $branch inst buffer target tap
    set arrival [clock_arrival [sta::find_pin [$inst getName]/clk]]
    puts [format "cts:   %-45s target %6.1f  arrival %6.1f" [$inst getName] $target $arrival]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Reference pins follow the tree, SRAM branch included.
read_constraints
clock_wires
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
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

report_slacks "cts:"
foreach corner $::env(CORNERS) {
    puts [format "cts: %s clk mean latency %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
    incr cells
}
puts "cts: $cells cells"

write_stage 4_1_cts
