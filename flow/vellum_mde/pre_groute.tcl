# ==============================================================================
# pre_groute.tcl          Scan port repeaters and slice scan budgets
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan port repeaters
# ------------------------------------------------------------------------------

# The core-clock scan inputs run about 200 um up the spine from their pins on
# the south edge to the slices, mostly on M3, and reached the slices with up
# to 500 ps of slew and 159.7 ps of wire delay, where the slice's budget
# leaves the wire about 166 ps at SS (First Flat Timing Run, section 7). Each
# gets a repeater halfway, which the repair may size.
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach chain {0 1 2} {
        set load [$inst findITerm "scan_in\[$chain\]"]
        set net  [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            error "pre_groute: [$net getName] has no driving cell"
        }
        lassign [$driver getAvgXY] found x0 y0
        lassign [$load getAvgXY] found x1 y1
        set buffer [odb::dbInst_create $block $repeater scan_repeater_$added]
        set output [odb::dbNet_create $block scan_repeater_${added}_out]
        $load disconnect
        $load connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $buffer setPlacementStatus PLACED
        incr added
    }
}
puts "pre_groute: $added scan port repeaters"

# ------------------------------------------------------------------------------
# Slice scan budgets
# ------------------------------------------------------------------------------

# The budgets count from clock arrivals, which need the tree's wires.
estimate_parasitics -placement
source $::env(FLOW_DIR)/$level/scan_budgets.tcl
