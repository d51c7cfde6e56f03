# ==============================================================================
# pdn.tcl                 Block taps and power grid
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 2_1_floorplan

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.54

write_stage 2_2_taps

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine, channel and mesh
# ------------------------------------------------------------------------------

# M1 and M2 rails and M5 straps serve the block's own rows in the spine and
# the channel. The M8 and M9 mesh covers the whole block and is its supply pins.
# M8 straps are 0.16 um wide and centred between two archive tracks
# (y = 0.016 mod 0.256), so their vias to the slices' M5 pins leave the bus
# straight. VDD and VSS straps stand ten archive pitches apart, so no stretch
# of the bus meets the vias of both.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.16 -spacing 2.4 -pitch 10.24 -offset 0.164
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The mesh drops onto the slices' M6 straps over the SRAM rows and their M5
# straps over the logic bands.
define_pdn_grid -name slices -macro -cells mde_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M8}
add_pdn_connect -grid slices -layers {M5 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_3_pdn
