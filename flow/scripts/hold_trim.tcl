# ==============================================================================
# hold_trim.tcl           Hold trim by threshold voltage on the final database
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
report_slacks "hold_trim: before,"

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Slower twins
# ------------------------------------------------------------------------------

# A cell of the same name at a slower threshold voltage has the same outline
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

proc slower_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
    set slower [dict get {SL L L R R {}} $vt]
    if {$slower eq ""} { return "" }
    set twin [[ord::get_db] findMaster $stem$slower]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    if {[pin_shapes $twin] ne [pin_shapes $master]} { return "" }
    set lib_cell [get_lib_cells -quiet */$stem$slower]
    if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} { return "" }
    return $twin
}

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

# The routed repair aims 5 ps inside the hold limit, and the extraction after
# its route still leaves a few endpoints just short (-1.1 ps at FF on one
# slice input). Walking back from each such endpoint along the input with the
# least hold slack, the first cell that has a slower twin and at least 30 ps
# of setup slack at its output takes the twin. The wires stay as routed.
set setup_floor 30.0
set trimmed {}
for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
        lappend ends [sta::sta_to_db_pin [$path_end pin]]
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
            set twin [slower_twin [$inst getMaster]]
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
    puts "hold_trim: round $round, [llength $ends] endpoints, $swapped cells swapped"
    if {!$swapped} break
}
puts "hold_trim: [llength $trimmed] cells on slower threshold voltages"
foreach item $trimmed {
    puts "hold_trim:   $item"
}
report_slacks "hold_trim: after,"

# ------------------------------------------------------------------------------
# Final database, DEF and netlist again
# ------------------------------------------------------------------------------

if {[llength $trimmed]} {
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
