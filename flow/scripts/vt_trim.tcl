# ==============================================================================
# vt_trim.tcl             Clock and hold trim by threshold voltage
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl

set ::clock_tree_built 1
read_stage 6_final
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $level_dir/6_final_$corner.spef
}
read_constraints
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $level_dir/6_final_$corner.spef
}
report_slacks "vt_trim: before,"

set block [ord::get_db_block]

# After the swaps below, OpenSTA's kept worst slack disagreed with its own
# paths (-909.0 ps against +5.6 ps for the worst path on the slice, and +5.6
# ps in a new session), so the trim's figures come from a path search.
proc path_slacks {prefix} {
    foreach corner $::env(CORNERS) {
        set figures {}
        foreach side {max min} {
            set worst ""
            foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend figures $worst
        }
        puts [format "%s %s setup wns %.1f ps, hold wns %.1f ps" $prefix $corner {*}$figures]
    }
}

# ------------------------------------------------------------------------------
# Threshold voltage twins
# ------------------------------------------------------------------------------

# A cell of the same name at another threshold voltage has the same outline
# and pin shapes in this kit, so swapping to it leaves every routed wire in
# place. The check below holds each swap to that.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc vt_twin {master direction} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
    set next [dict get [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $direction] $vt]
    if {$next eq ""} { return "" }
    set twin [[ord::get_db] findMaster $stem$next]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    if {[pin_shapes $twin] ne [pin_shapes $master]} { return "" }
    set lib_cell [get_lib_cells -quiet */$stem$next]
    if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} { return "" }
    return $twin
}

# A level may trim its clock structure first
set pre_trim $::env(FLOW_DIR)/$level/pre_trim.tcl
if {[file exists $pre_trim]} {
    source $pre_trim
}

# ------------------------------------------------------------------------------
# Clock trim
# ------------------------------------------------------------------------------

# Sign-off holds every register on a port path within a bar of the mean
# register arrival, at each corner. Extraction makes some branches later than
# the tree stage estimated (one slice register 56.7 ps after the mean at SS,
# against 44.4 ps), and no clock repair runs after the tree. A register
# outside CLOCK_TRIM_BAR has the clock buffers on its path swapped to a
# faster (or slower) threshold voltage, from its leaf towards the root, one
# at a time, until it is inside. The level may add registers to the set by a
# pattern of their names (CLOCK_TRIM_EXTRA), and the bar keeps a few ps for
# the typical corner, which is not loaded here.
set clock_bar   $::env(CLOCK_TRIM_BAR)
set held_inputs {scan_en scan_mode}
set inputs  {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk} || $name in $held_inputs} continue
    switch [get_property $port direction] {
        input  { lappend inputs $port }
        output { lappend outputs $port }
    }
}
set trim_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
                  [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]] {
    dict set trim_registers [get_full_name $cell] 1
}
set trim_extra [expr {[info exists ::env(CLOCK_TRIM_EXTRA)] ? $::env(CLOCK_TRIM_EXTRA) : ""}]

# Registers of the set outside the bar at any loaded corner, as
# {offset_ps instance clock_pin}, the largest offset first
proc clock_outliers {clock} {
    global clock_bar trim_registers trim_extra
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        set instance [get_full_name [$pin instance]]
        if {![dict exists $trim_registers $instance] && ![string match $trim_extra $instance]} continue
        set worst 0.0
        dict for {corner time} $corners {
            set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        if {abs($worst) > $clock_bar} {
            lappend found [list [expr {abs($worst)}] $worst $instance $pin]
        }
    }
    return [lmap item [lsort -real -decreasing -index 0 $found] { lrange $item 1 end }]
}

# Clock buffers from a register's clock pin towards the root
proc clock_path_buffers {pin} {
    set buffers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# A buffer is swapped once at most, so that two registers on one branch
# cannot undo each other.
set clock_swaps [dict create]
set stuck {}
foreach clock {clk ring_clk} {
    for {set round 1} {$round <= 30} {incr round} {
        set outliers {}
        foreach item [clock_outliers $clock] {
            if {[lindex $item 1] ni $stuck} { lappend outliers $item }
        }
        if {![llength $outliers]} break
        lassign [lindex $outliers 0] offset instance pin
        set direction [expr {$offset > 0 ? "faster" : "slower"}]
        set swapped ""
        foreach buffer [clock_path_buffers $pin] {
            if {[dict exists $clock_swaps $buffer]} continue
            set twin [vt_twin [$buffer getMaster] $direction]
            if {$twin eq ""} continue
            dict set clock_swaps $buffer "[$buffer getName] [[$buffer getMaster] getName] [$twin getName]"
            $buffer swapMaster $twin
            set swapped $buffer
            break
        }
        puts [format "vt_trim: %s %s at %+.1f ps from the mean, %s" $clock $instance $offset \
            [expr {$swapped eq "" ? "no buffer left to swap" : [dict get $clock_swaps $swapped]}]]
        if {$swapped eq ""} { lappend stuck $instance }
    }
    set left [clock_outliers $clock]
    puts "vt_trim: $clock, [llength $left] registers outside $clock_bar ps of the mean after the trim"
}
puts "vt_trim: [dict size $clock_swaps] clock buffers swapped"
path_slacks "vt_trim: clock trimmed,"

# ------------------------------------------------------------------------------
# Setup trim
# ------------------------------------------------------------------------------

# A faster clock at a trimmed register takes setup from the paths into it
# (the slice went from +0.8 to -23.0 ps at SS). Every data cell on a failing
# path that has a faster twin and at least 10 ps of hold slack at its output
# takes the twin, up to three rounds, since a cell may step from RVT to LVT
# and then to SLVT. repair_timing crashed here (signal 11), without a
# global route in the session.
set hold_floor 10.0
set sped {}
for {set round 1} {$round <= 3} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            if {[sta::is_clock $pin]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            lappend cells [$iterm getInst]
        }
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        set twin [vt_twin $master faster]
        if {$twin eq ""} continue
        set hold_ok 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set hold [get_property [sta::find_pin [$iterm getName]] slack_min]
            if {![string is double -strict $hold] || $hold < $hold_floor} { set hold_ok 0 }
        }
        if {!$hold_ok} continue
        $inst swapMaster $twin
        lappend sped "[$inst getName] [$twin getName]"
        incr swapped
    }
    puts "vt_trim: setup round $round, [llength [lsort -unique $cells]] cells on failing paths, $swapped swapped"
    if {!$swapped} break
}
puts "vt_trim: [llength $sped] cells on faster threshold voltages"
foreach item $sped {
    puts "vt_trim:   $item"
}
path_slacks "vt_trim: setup trimmed,"

# ------------------------------------------------------------------------------
# Hold trim
# ------------------------------------------------------------------------------

# The routed repair aims 5 ps inside the hold limit, and the extraction after
# its route still leaves a few endpoints just short (-1.1 ps at FF on one
# slice input). Walking back from each such endpoint along the input with the
# least hold slack, the first cell that has a slower twin and at least 30 ps
# of setup slack at its output takes the twin. The wires stay as routed.
# Input-port paths are held to the level's port target, as in the repair
# stage.
set setup_floor 30.0
set port_target [expr {[info exists ::env(PORT_HOLD_TARGET)] ? $::env(PORT_HOLD_TARGET) : 0.0}]
set trimmed {}
for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                          -slack_max [expr {max(0.0, $port_target)}]] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set start [lindex [[$path_end path] pins] end]
        if {$slack < 0.0 || ([$start is_top_level_port] && ![sta::is_clock $start])} {
            lappend ends [sta::sta_to_db_pin [$path_end pin]]
        }
    }
    if {![llength $ends]} break

    set swapped 0
    foreach iterm $ends {
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
            set twin [vt_twin [$inst getMaster] slower]
            set setup [get_property [sta::find_pin [$driver getName]] slack_max]
            if {$twin ne "" && [string is double -strict $setup] && $setup > $setup_floor && ![$inst isDoNotTouch]} {
                $inst swapMaster $twin
                lappend trimmed "[$inst getName] [$twin getName]"
                incr swapped
                break
            }
            set next ""
            set least 1e9
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set hold [get_property [sta::find_pin [$input getName]] slack_min]
                if {[string is double -strict $hold] && $hold < $least} {
                    set least $hold
                    set next [$input getNet]
                }
            }
            set net $next
        }
    }
    puts "vt_trim: round $round, [llength $ends] endpoints, $swapped cells swapped"
    if {!$swapped} break
}
puts "vt_trim: [llength $trimmed] cells on slower threshold voltages"
foreach item $trimmed {
    puts "vt_trim:   $item"
}
path_slacks "vt_trim: after,"

# ------------------------------------------------------------------------------
# Final database, DEF and netlist again
# ------------------------------------------------------------------------------

if {[llength $trimmed] || [llength $sped] || [dict size $clock_swaps]} {
    write_stage 6_final
    write_def $level_dir/6_final.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $level_dir/6_final.v
    write_verilog $level_dir/6_final_physical.v
}
