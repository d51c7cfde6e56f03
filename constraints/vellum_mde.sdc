# ==============================================================================
# vellum_mde.sdc          Block constraints, func and shift modes
# ==============================================================================

source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "vellum_mde.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set clk_period  888.8
    set ring_period 4000.0
} else {
    set clk_period  10000.0
    set ring_period 10000.0
}
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    # Test mode and scan shift are off in the functional mode.
    set_case_analysis 0 [get_ports scan_mode]
    # Scan enable is low, so every flop captures its D input.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Test mode holds the clock gates open and takes the resets from the
    # ports.
    set_case_analysis 1 [get_ports scan_mode]
    # Scan enable is high, so every flop loads from its chain.
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# Views for the chip are written without a driver, because write_timing_model
# would add its delay to every arc of the view.
if {![info exists ::env(BLOCK_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Detector stream (south edge)
set detector_in  [get_ports {s_axis_det_tdata* s_axis_det_tvalid s_axis_det_tlast s_axis_det_tuser*}]
set detector_out [get_ports s_axis_det_tready]
set_input_delay  {*}$outside -max 400 $detector_in
set_input_delay  {*}$outside -min 0   $detector_in
set_output_delay {*}$outside -max 400 $detector_out
set_output_delay {*}$outside -min 0   $detector_out

# Map stream (north edge)
set map_in  [get_ports m_axis_map_tready]
set map_out [get_ports {m_axis_map_tdata* m_axis_map_tvalid m_axis_map_tlast m_axis_map_tuser}]
set_input_delay  {*}$outside -max 355 $map_in
set_input_delay  {*}$outside -min 0   $map_in
set_output_delay {*}$outside -max 355 $map_out
set_output_delay {*}$outside -min 0   $map_out

# Archive bus (west edge in, east edge out)
set_input_delay  {*}$outside -max 445 [get_ports {arc_in_data* arc_in_valid}]
set_input_delay  {*}$outside -min 0   [get_ports {arc_in_data* arc_in_valid}]
set_output_delay {*}$outside -max 480 [get_ports {arc_out_data* arc_out_valid}]
set_output_delay {*}$outside -min 0   [get_ports {arc_out_data* arc_out_valid}]

# ------------------------------------------------------------------------------
# Ring clock interfaces (north edge)
# ------------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_data* ring_in_valid ring_in_first ring_out_ready}]
set ring_out [get_ports {ring_out_data* ring_out_valid ring_out_first ring_in_ready}]
set_input_delay  {*}$outside -max 1600 $ring_in
set_input_delay  {*}$outside -min 0    $ring_in
set_output_delay {*}$outside -max 1600 $ring_out
set_output_delay {*}$outside -min 0    $ring_out

# ------------------------------------------------------------------------------
# Scan chains (south edge, 4k+3 on ring_clk)
# ------------------------------------------------------------------------------

# In func mode the slice's budget leaves its chain output 450 ps outside the
# slice, and the block's outside keeps 250 ps of it. Both count from the mean
# register arrival, but this reference pin clocks about 34 ps after the
# slices' mean at SS, so the wire gets about 166 ps on inputs and 209 ps on
# outputs. The block's repair holds it to that by the slice scan budgets
# (flow/vellum_mde/scan_budgets.tcl).
if {$mode eq "func"} {
    set scan_clk_budget  250
    set scan_ring_budget 1600
} else {
    set scan_clk_budget  2500
    set scan_ring_budget 2500
}

set scan_clk_in   {}
set scan_clk_out  {}
set scan_ring_in  {}
set scan_ring_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain % 4 == 3} {
        lappend scan_ring_in  "scan_in\[$chain\]"
        lappend scan_ring_out "scan_out\[$chain\]"
    } else {
        lappend scan_clk_in   "scan_in\[$chain\]"
        lappend scan_clk_out  "scan_out\[$chain\]"
    }
}

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $scan_clk_budget  [get_ports $scan_clk_in]
set_input_delay  {*}$outside -min 0                 [get_ports $scan_clk_in]
set_output_delay {*}$outside -max $scan_clk_budget  [get_ports $scan_clk_out]
set_output_delay {*}$outside -min 0                 [get_ports $scan_clk_out]

set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max $scan_ring_budget [get_ports $scan_ring_in]
set_input_delay  {*}$outside -min 0                 [get_ports $scan_ring_in]
set_output_delay {*}$outside -max $scan_ring_budget [get_ports $scan_ring_out]
set_output_delay {*}$outside -min 0                 [get_ports $scan_ring_out]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The zero input delays give each reset port a launch clock, so its path to the
# synchronizer is timed at all. The maximum delays below replace that check.
set_input_delay 0 {*}[at_mean_arrival clk]      [get_ports rst_n]
set_input_delay 0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]

# rst_n is asynchronous and enters a two-stage synchronizer on clk. Its wire is
# bounded to one core period, so an edge reaches the first stage within a cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous edge has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters a two-stage synchronizer on ring_clk.
# Its wire is bounded to one ring period, so an edge reaches the first stage
# within a cycle.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous edge has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Configuration and status cross between the ring station and the core only
# through four-phase handshakes with two-stage synchronizers. Every crossing
# path is bounded to one core period in both modes, so the held data settles
# before the request is seen in either domain.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side into the core.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the direction from the ring into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
