# ==============================================================================
# pre_trim.tcl            Delay chains trimmed to the final slice views
# ==============================================================================

# The block is routed on the slice's global-route views, and the final views'
# mean latency differs by a few ps (9.5 ps later at SS on the slice of Slice
# Back End of the Frozen RTL, section 16), less than one chain stage. Stages
# of each clock's delay chain therefore change threshold voltage, one at a
# time, while that brings the top's mean arrival nearer to the slice pins'
# arrival plus the view's latency. The wires stay as routed.
source $::env(FLOW_DIR)/$level/clock_balance.tcl

proc chain_error {clock slice_pin} {
    set latency [view_latency $clock WC]
    return [expr {[register_mean $clock WC] - [arrival $clock $slice_pin WC] - $latency}]
}

foreach clock {clk ring_clk} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp "^${clock}_delay_\\d+\$" [$inst getName]]} {
            lappend stages $inst
        }
    }
    set slice_pin ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set slice_pin "[$inst getName]/$clock"
            break
        }
    }
    if {![llength $stages] || $slice_pin eq ""} {
        puts "pre_trim: $clock has no delay chain"
        continue
    }

    set error [chain_error $clock $slice_pin]
    puts [format "pre_trim: %s top mean %+.1f ps from the slice view's, %d stages" $clock $error [llength $stages]]
    set direction [expr {$error < 0 ? "slower" : "faster"}]
    set swapped 0
    foreach inst $stages {
        set master [$inst getMaster]
        set twin [vt_twin $master $direction]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        set next [chain_error $clock $slice_pin]
        if {abs($next) >= abs($error)} {
            $inst swapMaster $master
            break
        }
        set error $next
        incr swapped
    }
    puts [format "pre_trim: %s %d stages %s, top mean %+.1f ps from the slice view's" $clock $swapped $direction $error]
}
