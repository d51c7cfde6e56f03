# ==============================================================================
# eco.tcl                 Timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl

set ::clock_tree_built 1
read_stage 5_2_route

set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/scripts/route_reserves.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_eco_routed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $level_dir/5_3_eco_routed.spef
}
report_slacks "eco: routed,"
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -scenes $corner -format full_clock_expanded
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# The repair runs inside an incremental global route, which must track the
# nets that it changes (without it, the first cell swap crashed the router's
# callback). Its buffering moves then stopped on global routes that they
# could not rebuild (RSZ-0074), so it only swaps threshold voltages, sizes
# cells and swaps pins.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp -sequence "vt_swap,sizeup,swap"
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# A scan input whose flop's output also drives a functional path with little
# setup slack is left by repair_timing, which judges setup at the driver. The
# shift path into SI alone is delayed here, by buffers in front of the SI pin,
# since nothing else reads that branch.
set delay_cell BUFx2_ASAP7_75t_R
set per_buffer 10.0
set delayed 0
set added 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {![string match */SI $name]} continue
    set missing [expr {5.0 - [sta::time_sta_ui [$path_end slack]]}]
    set count [expr {int(ceil($missing / $per_buffer))}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name]
    }
    incr delayed
    incr added $count
}
puts "eco: $delayed scan inputs delayed by $added buffers"

detailed_placement
check_placement -verbose

# The detailed router, started on a routed database with only the changed
# nets' wires removed, broke the connectivity of 20,815 nets that it had not
# been asked to touch (checkConnectivity). Every signal wire is therefore
# removed, and the whole design is routed again in detail, over the guides of
# the first global route and the new guides of the changed nets.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $level_dir/5_3_eco_overflow.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $level_dir/5_3_eco_drc.rpt -verbose 1
set_thread_count 4

check_antennas -report_file $level_dir/5_3_eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
report_design_area
puts "eco: [drt::detailed_route_num_drvs] violations"

write_stage 5_3_eco
