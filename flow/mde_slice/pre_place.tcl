# ==============================================================================
# pre_place.tcl           Slice placement driven by the global router
# ==============================================================================

# The operand select trees of the multiplier lanes gather the build unit's
# source bus into a few square microns. With the default congestion estimate
# the placer saw no problem there. The global route then needed 23 passes to
# clear its overflow, and detailed routing left 282 violations in that area
# after four hours. The placer therefore inflates cells from the router's own
# congestion, with the route reserves of the global-route stage, and the rest
# of the slice may pack to 80% to make room.
source $::env(FLOW_DIR)/scripts/route_reserves.tcl
set placer_options {-routability_use_grt -routability_max_density 0.80}
