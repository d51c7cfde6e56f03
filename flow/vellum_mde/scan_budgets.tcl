# ==============================================================================
# scan_budgets.tcl        Slice scan port budgets for timing repair
# ==============================================================================

# The slice views give each scan input a setup of -120 to -170 ps and each
# scan output the slice's own clock-to-output, so the repair read up to
# 170 ps of slack on block wires that overran the slice's 450 ps port budget
# in flat timing (First Flat Timing Run, section 7). While a stage repairs,
# the core-clock scan pins of every slice carry the check and the delay that
# the budget leaves, counted from the block's register mean, to which the
# slice clocks are balanced. An assigned delay is derated like the arc it
# replaces, so it is entered divided by the late derate.
source $::env(FLOW_DIR)/$level/clock_balance.tcl

set scan_budget 450.0
set period      888.8
set uncertainty 25.0
set late_derate 1.05
foreach corner $::env(CORNERS) {
    set mean [register_mean clk $corner]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set slice [$inst getName]
        set clock_pin [get_pins $slice/clk]
        set clock_arrival [arrival clk $slice/clk $corner]
        foreach chain {0 1 2} {
            set_assigned_check -setup -scene $corner -from $clock_pin -to [get_pins $slice/scan_in\[$chain\]] \
                [expr {$clock_arrival + $period - $uncertainty - $scan_budget - $mean}]
            set_assigned_delay -cell -max -scene $corner -from $clock_pin -to [get_pins $slice/scan_out\[$chain\]] \
                [expr {($mean + $period - $scan_budget - $clock_arrival) / $late_derate}]
        }
    }
}
