# ==============================================================================
# pre_eco.tcl             Delay chains set to the final slice views
# ==============================================================================

# The tree stage sized each clock's delay chain from the slice's tree-stage
# view. The final view's mean latency differs, so each chain gains or loses
# whole stages until the top's mean arrival lies within half a stage of the
# slice pins' arrival plus that latency.
source $::env(FLOW_DIR)/$level/clock_balance.tcl

set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach clock {clk ring_clk} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp "^${clock}_delay_(\\d+)\$" [$inst getName] -> index]} {
            lappend stages [list $index $inst]
        }
    }
    set stages [lsort -integer -index 0 $stages]
    set count  [llength $stages]
    if {!$count} {
        puts "pre_eco: $clock has no delay chain"
        continue
    }

    set slice_pin ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set slice_pin "[$inst getName]/$clock"
            break
        }
    }
    set first  [lindex $stages 0 1]
    set last   [lindex $stages end 1]
    set stage_delay [expr {([arrival $clock "[$last getName]/Y" WC] - [arrival $clock "[$first getName]/A" WC]) / $count}]
    set latency [view_latency $clock WC]
    set error   [expr {[register_mean $clock WC] - [arrival $clock $slice_pin WC] - $latency}]
    set change  [expr {-round($error / $stage_delay)}]
    puts [format "pre_eco: %s top mean %.1f ps from the slice view's, %d stages of %.1f ps, change %+d" \
        $clock $error $count $stage_delay $change]

    # Stages are added or taken at the chain's end, next to its loads.
    set out_net [[$last findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [$last getLocation] x y
    if {$change > 0} {
        set net $out_net
        for {set stage $count} {$stage < $count + $change} {incr stage} {
            set inst [odb::dbInst_create $block $chain_master ${clock}_delay_$stage]
            set next [odb::dbNet_create $block ${clock}_delay_${stage}_out]
            $next setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $next
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net $next
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    } elseif {$change < 0} {
        set keep [expr {max(0, $count + $change)}]
        set net [expr {$keep ? [[[lindex $stages [expr {$keep - 1}] 1] findITerm Y] getNet] \
                             : [[$first findITerm A] getNet]}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        foreach stage [lrange $stages $keep end] {
            set inst   [lindex $stage 1]
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

# Slice scan budgets
source $::env(FLOW_DIR)/$level/scan_budgets.tcl
