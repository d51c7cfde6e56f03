# ==============================================================================
# timing_model.tcl        Timing view of a level for one corner
# ==============================================================================

# One corner is loaded a session, because with several every view would take
# the slow clock-to-output. BLOCK_VIEW keeps the driver out of the constraints.
source $::env(FLOW_DIR)/scripts/load.tcl

# The routed slice is timed on its extracted parasitics and its own tree.
# Before it exists the slice with its tree serves on estimated wires, or the
# placed slice with ideal clocks.
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_3_place"}]
set corner $::env(CORNERS)
if {$source_stage eq "3_3_place"} {
    read_stage 3_3_place
    estimate_parasitics -placement
} elseif {$source_stage eq "4_1_cts"} {
    set ::clock_tree_built 1
    read_stage 4_1_cts
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_db $level_dir/$source_stage.odb
    read_libraries
    read_spef $level_dir/${source_stage}_$corner.spef
    read_constraints
    # The SDC's port loads are timed only once the SPEF is read after them.
    read_spef $level_dir/${source_stage}_$corner.spef
}

file mkdir $::env(VIEWS)
write_timing_model -library_name ${level}_$corner -cell_name $level \
    $::env(VIEWS)/${level}_$corner.lib

# Mean arrival at the slice's registers, which the block's tree is balanced
# against. The view's max_clock_tree_path is the latest register, 125 ps
# after the mean at SS on the final slice, and the block balanced to it
# clocked its own registers that much after the slices' (flat timing).
set latency_file [open $::env(VIEWS)/${level}_$corner.latency w]
foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean eq ""} { set mean 0.0 }
    puts $latency_file [format "%s %.1f" $clock $mean]
}
close $latency_file
