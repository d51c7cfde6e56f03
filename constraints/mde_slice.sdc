# ==============================================================================
# mde_slice.sdc           Slice constraints, func and shift modes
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
    error "mde_slice.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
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

# The SRAM models are characterized at the typical corner only, so they carry
# 10% instead of 5% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

# Views for the top are written without a driver, because write_timing_model
# would add its delay to every arc of the view.
if {![info exists ::env(BLOCK_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces (spine edge and channel edge)
# ------------------------------------------------------------------------------

set clk_in_budget  450
set clk_out_budget 450
set outside [at_mean_arrival clk]

# Reset from the top
set_input_delay  {*}$outside -max $clk_in_budget  [get_ports rst_n]
set_input_delay  {*}$outside -min 0               [get_ports rst_n]

# Pixel and calibration writes
set_input_delay  {*}$outside -max $clk_in_budget  [get_ports pix_*]
set_input_delay  {*}$outside -min 0               [get_ports pix_*]

# Estimate reads
set_input_delay  {*}$outside -max $clk_in_budget  [get_ports {res_rd res_addr* res_bank}]
set_input_delay  {*}$outside -min 0               [get_ports {res_rd res_addr* res_bank}]
set_output_delay {*}$outside -max $clk_out_budget [get_ports res_data*]
set_output_delay {*}$outside -min 0               [get_ports res_data*]

# Frame sequencing
set_input_delay  {*}$outside -max $clk_in_budget  [get_ports {seq_build seq_sweep seq_bank seq_lambda*}]
set_input_delay  {*}$outside -min 0               [get_ports {seq_build seq_sweep seq_bank seq_lambda*}]
set_output_delay {*}$outside -max $clk_out_budget [get_ports {seq_build_done seq_sweep_done}]
set_output_delay {*}$outside -min 0               [get_ports {seq_build_done seq_sweep_done}]

# Border estimates across the spine and the channel
set_input_delay  {*}$outside -max $clk_in_budget  [get_ports {bnd_sp_in_* bnd_ch_in_*}]
set_input_delay  {*}$outside -min 0               [get_ports {bnd_sp_in_* bnd_ch_in_*}]
set_output_delay {*}$outside -max $clk_out_budget [get_ports {bnd_sp_out_* bnd_ch_out_*}]
set_output_delay {*}$outside -min 0               [get_ports {bnd_sp_out_* bnd_ch_out_*}]

# ------------------------------------------------------------------------------
# Ring clock interfaces (spine edge)
# ------------------------------------------------------------------------------

set ring_in_budget  2100
set ring_out_budget 2100
set outside [at_mean_arrival ring_clk]

# Ring reset from the top
set_input_delay  {*}$outside -max $ring_in_budget  [get_ports ring_rst_n]
set_input_delay  {*}$outside -min 0                [get_ports ring_rst_n]

# Ring hop in
set_input_delay  {*}$outside -max $ring_in_budget  [get_ports {ring_in_data* ring_in_valid ring_in_first}]
set_input_delay  {*}$outside -min 0                [get_ports {ring_in_data* ring_in_valid ring_in_first}]
set_output_delay {*}$outside -max $ring_out_budget [get_ports ring_in_ready]
set_output_delay {*}$outside -min 0                [get_ports ring_in_ready]

# Ring hop out
set_output_delay {*}$outside -max $ring_out_budget [get_ports {ring_out_data* ring_out_valid ring_out_first}]
set_output_delay {*}$outside -min 0                [get_ports {ring_out_data* ring_out_valid ring_out_first}]
set_input_delay  {*}$outside -max $ring_in_budget  [get_ports ring_out_ready]
set_input_delay  {*}$outside -min 0                [get_ports ring_out_ready]

# ------------------------------------------------------------------------------
# Scan chains (0 to 2 on clk, 3 on ring_clk)
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set scan_clk_budget  $clk_in_budget
    set scan_ring_budget $ring_in_budget
} else {
    set scan_clk_budget  3000
    set scan_ring_budget 3000
}

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $scan_clk_budget  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$outside -min 0                 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max $scan_clk_budget  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0                 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max $scan_ring_budget [get_ports {scan_in[3]}]
set_input_delay  {*}$outside -min 0                 [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max $scan_ring_budget [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0                 [get_ports {scan_out[3]}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# The ring station and the core exchange words only through four-phase
# handshakes with two-stage synchronizers. Every crossing path is bounded to one
# core period in both modes, so the held data settles before the request is
# seen in either domain.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side into the core.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the direction from the ring into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
