# ==============================================================================
# abstract.tcl            Slice abstract for the block level
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

# The routed slice gives the hand-off view. Before it exists the placed slice
# serves, so that the block can start.
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_3_place"}]
read_db $level_dir/$source_stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# M1 to M5 are blocked over the whole slice and M6 over the SRAM row only, so
# that one view serves all four placements. The logic band's own M6 keep-out
# is dropped here, which leaves that layer to the top's archive bus.
set sram_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M6] \
    [$die xMin] $sram_bottom [$die xMax] [$die yMax]

# The implant layers are blocked over the whole slice. The cells' own implant
# shapes merge into them, so the view is the same at every stage. A block
# floorplanned on an early view then carries the final one.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}

file mkdir $::env(VIEWS)
write_abstract_lef $::env(VIEWS)/mde_slice.lef
