# ==============================================================================
# groute.tcl              Global route, congestion report and picture
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl

# A level with its own tree starts from it, and its port budgets then count
# from the tree's mean arrival. The block has no tree yet.
set source_stage [expr {[info exists ::env(GROUTE_SOURCE)] ? $::env(GROUTE_SOURCE) : "3_3_place"}]
set with_tree    [expr {$source_stage ne "3_3_place"}]
if {$with_tree} {
    set ::clock_tree_built 1
}
read_stage $source_stage
if {$with_tree} {
    set_wire_rc -clock -layer M5
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/scripts/route_reserves.tcl

# A level may adjust its placement before the route
set pre_groute $::env(FLOW_DIR)/$level/pre_groute.tcl
if {[file exists $pre_groute]} {
    source $pre_groute
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# An overflow stops the stage and leaves its places in 5_1_overflow.rpt.
global_route -congestion_report_file $level_dir/5_1_overflow.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
puts [format "groute: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# Only a level with its tree is repaired here. Cells that the repair adds or
# moves are routed again incrementally, and an overflow still stops the stage.
if {$with_tree} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]
    report_slacks "groute: before repair,"

    # The repair times the global route's parasitics read back from a SPEF
    # of their own. On the router's live estimate every inserted buffer ran
    # the global router again over the whole slice, and the slice's hold
    # repair placed 85 buffers in an hour. Nets that the repair changes are
    # estimated from their placement until the incremental route has ended.
    # Synthesis names the nets of an inlined function after its source file
    # and line, with the checkout's path in the name. The SPEF reader stops
    # at the colon and at any hyphen in the path, so such characters become
    # underscores first. With several corners the estimate writes one file a
    # corner.
    set renamed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[regexp {[^A-Za-z0-9_$.\[\]/\\]} $name]} {
            $net rename [regsub -all {[^A-Za-z0-9_$.\[\]/\\]} $name _]
            incr renamed
        }
    }
    puts "groute: $renamed nets renamed for the SPEF"

    # Clock cells stay where the tree put them. The legalisations below moved
    # some of them to make room for the hold buffers, and the incremental
    # route then routed their nets again through the crowded slice. The
    # raw-data gate's registers went from 25 to 82 ps after the mean within
    # this stage, and with the clock cells locked they stayed at 25 ps
    # (Slice Back End of the Frozen RTL, section 18).
    set clock_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set clock_cell [string match ICG* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell} {
            $inst setPlacementStatus LOCKED
            lappend clock_cells $inst
        }
    }
    puts "groute: [llength $clock_cells] clock cells locked"
    estimate_parasitics -global_routing -spef_file $level_dir/5_1_groute_estimate.spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $level_dir/5_1_groute_estimate_$corner.spef
    }
    global_route -start_incremental

    # Detailed routes come out longer than their global estimates. A slice
    # repaired here without margin ended with 591 pins over the slew limit at
    # SS, so the repair aims 20% inside the limits. It runs again after the
    # timing repair, which left slew misses of its own.
    repair_design -slew_margin 20 -cap_margin 20

    # The margins cover what the slice lost between this estimate and the
    # extracted route, endpoint by endpoint (Slice Back End of the Frozen
    # RTL, section 12). Logic endpoints lost 23 ps of setup at the 95th
    # percentile and 11 ps of hold at the 99th. SRAM inputs lost 42 ps at the
    # median and 75 ps at the 95th, because their detailed routes through the
    # pin gaps run longer than the guides, so their clock pins carry 45 ps
    # more setup uncertainty while the repair runs. The hold margin is the
    # level's own (GROUTE_HOLD_MARGIN in the Makefile).
    set sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            lappend sram_clock_pins [sta::find_pin "[$inst getName]/clk"]
        }
    }
    if {[llength $sram_clock_pins]} {
        set_clock_uncertainty -setup [expr {25.0 + 45.0}] $sram_clock_pins
    }
    report_slacks "groute: repair view,"
    repair_timing -setup -setup_margin 25 -skip_last_gasp
    # The hold repair stops with RSZ-0060 when it reaches its buffer cap. On
    # the slice it needed more than 5% of the cells as hold buffers, for the
    # scan paths into the registers behind the raw-data clock gate, whose
    # clock the global route makes about 100 ps later than the tree stage
    # estimated (Slice Back End of the Frozen RTL, section 13). What is left
    # at the cap is repaired after the detailed route.
    if {[catch {repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -max_buffer_percent 10} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "groute: hold repair stopped at its buffer cap"
    }
    if {[llength $sram_clock_pins]} {
        unset_clock_uncertainty -setup $sram_clock_pins
    }
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_route -end_incremental -congestion_report_file $level_dir/5_1_overflow_timing.rpt

    # The changed nets were timed on their placement, which under-read the
    # hold buffers' loads on the registers' outputs. A trial slice ended the
    # repair above at -249.9 ps of setup on the route's own estimate. A setup
    # repair on the live estimate took that slice back to +10.4 ps in under
    # three minutes, since it mostly resizes cells.
    estimate_parasitics -global_routing
    if {[llength $sram_clock_pins]} {
        set_clock_uncertainty -setup [expr {25.0 + 45.0}] $sram_clock_pins
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 25 -skip_last_gasp
    detailed_placement
    global_route -end_incremental -congestion_report_file $level_dir/5_1_overflow_recovery.rpt
    if {[llength $sram_clock_pins]} {
        unset_clock_uncertainty -setup $sram_clock_pins
    }

    # The recovery above sizes and swaps cells on nets that it does not judge
    # for slew, and left pins over the limit (_106542_/A2 at 0.478 ns on the
    # slice, 21 pins at SS after extraction). Design repair therefore runs
    # once more, on the recovered route read back as before.
    estimate_parasitics -global_routing -spef_file $level_dir/5_1_groute_recovered.spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $level_dir/5_1_groute_recovered_$corner.spef
    }
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_route -end_incremental -congestion_report_file $level_dir/5_1_overflow_slew.rpt

    foreach inst $clock_cells {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout}
        report_checks -path_delay min -scenes $corner -format full_clock_expanded
    }
    report_slacks "groute:"
}

# A level may route some nets again on their own, over the guides above
set post_groute $::env(FLOW_DIR)/$level/post_groute.tcl
if {[file exists $post_groute]} {
    source $post_groute
}

write_stage 5_1_groute
write_guides $level_dir/5_1_groute.guide

# The routed estimate, one file a corner, from which the slice's early
# timing views are written for the block
if {$with_tree} {
    estimate_parasitics -global_routing -spef_file $level_dir/5_1_groute.spef
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set supply_hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -area $area -width 1200 {*}$supply_hidden $level_dir/5_1_groute.png
