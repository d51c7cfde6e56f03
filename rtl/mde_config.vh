// =============================================================================
// mde_config.vh  Engine sizing
// =============================================================================

`ifndef MDE_CONFIG_VH
`define MDE_CONFIG_VH

`define MDE_SOLVER_MULTIPLIERS 6

`endif
