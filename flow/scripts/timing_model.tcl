# ==============================================================================
# timing_model.tcl        Slice timing view for one corner
# ==============================================================================

# One corner a session: with several loaded, every view would take the slow
# clock-to-output. BLOCK_VIEW keeps the driver out of the constraints.
source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 3_3_place
estimate_parasitics -placement

set corner $::env(CORNERS)
file mkdir $::env(VIEWS)
write_timing_model -library_name mde_slice_$corner -cell_name mde_slice \
    $::env(VIEWS)/mde_slice_$corner.lib
