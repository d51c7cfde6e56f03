# ==============================================================================
# pdn.tcl                 Slice taps and power grid
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 2_1_floorplan

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_stage 2_2_taps

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Logic band and straps
# ------------------------------------------------------------------------------

# M1 and M2 rails on every row, M5 straps over the whole slice. The M5 straps
# are the supply pins over the logic band.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------

# The macros' M4 supply bars meet the M5 straps. M6 straps run over the
# macros only and end at their outer M5 straps, which join them across the gaps.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# A macro grid makes no pins, so the M6 straps become supply pins here.
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_3_pdn
