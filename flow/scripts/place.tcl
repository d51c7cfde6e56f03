# ==============================================================================
# place.tcl               Global placement, scan stitch and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 3_1_scan

set block [ord::get_db_block]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}]

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

global_placement -density $::env(DENSITY) -timing_driven -routability_driven -skip_io

source $::env(FLOW_DIR)/scripts/stitch.tcl

write_stage 3_2_gplace

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs
source $::env(FLOW_DIR)/scripts/fence_ports.tcl
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Every endpoint must be timed: stop on any that is not.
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
