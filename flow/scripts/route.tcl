# ==============================================================================
# route.tcl               Detailed route, antenna check and repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
read_stage 5_1_groute

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router alone runs on its own thread count. Its result does not depend
# on the count, but the count is pinned so that run times compare.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $level_dir/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count 4

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so there is nothing for
# repair_antennas to act on. The check still runs and must stay clean.
check_antennas -report_file $level_dir/5_2_antennas.rpt

# ------------------------------------------------------------------------------
# Checks and figures
# ------------------------------------------------------------------------------

if {![design_is_routed]} {
    error "route: unrouted nets remain"
}
report_design_area
puts "route: [drt::detailed_route_num_drvs] violations"

write_stage 5_2_route

# ------------------------------------------------------------------------------
# Repair in the same session
# ------------------------------------------------------------------------------

# A level whose repair stage follows at once on the same views runs it here,
# while the router still holds the routes, so that only changed nets are
# routed again.
if {[info exists ::env(ROUTE_ECO)] && $::env(ROUTE_ECO)} {
    set eco_in_session 1
    source $::env(FLOW_DIR)/scripts/eco.tcl
}
