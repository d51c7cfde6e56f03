# ==============================================================================
# post_groute.tcl         Archive bus routed alone on M6 and M7
# ==============================================================================

# Routed with every other net, about half of the archive bits ran part of
# their way along the channel or the spine on M2 to M5, or around the via pads
# over the bus, and the worst took its stage-1 input to 799 ps of slew at SS
# (Block Route and First Sign-Off Run). Routed on their own on M6 and M7, each
# bit runs on its track. The archive nets are the nets of the arc_ ports and
# those reached from them through don't-touch buffers. Their guides replace
# those of the first route, and every other net keeps its own. Over the
# slices, which block M2 to M5, other nets hardly use M6 and M7, so the two
# routes share little.
set block [ord::get_db_block]
set archive_nets {}
foreach bterm [$block getBTerms] {
    if {![string match arc_* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $archive_nets} continue
        lappend archive_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach pin {A Y} {
                lappend pending [[$inst findITerm $pin] getNet]
            }
        }
    }
}
if {[llength $archive_nets] < 1024} {
    error "post_groute: [llength $archive_nets] archive nets found, expected at least 1024"
}

# A repair stage names the archive nets that it changed in archive_changed,
# and only those are routed again.
set route_nets $archive_nets
if {[info exists archive_changed]} {
    set route_nets [lmap net $archive_nets {expr {$net in $archive_changed ? $net : [continue]}}]
}
if {![info exists archive_report]} {
    set archive_report $level_dir/5_1_overflow_archive.rpt
}
if {[llength $route_nets]} {
    set_routing_layers -signal M6-M7 -clock $::env(CLOCK_LAYERS)
    foreach net $route_nets {
        grt::add_net_to_route $net
    }
    global_route -congestion_report_file $archive_report
}

# Guide length of the archive nets by layer. Below M6 only the pin stacks
# remain, one GCell each.
set lengths [dict create]
foreach net $archive_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        dict incr lengths [[$guide getLayer] getName] $length
    }
}
set line {}
foreach layer [lsort [dict keys $lengths]] {
    lappend line [format "%s %.0f um" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
}
puts "post_groute: [llength $route_nets] of [llength $archive_nets] archive nets routed on M6 and M7, guides [join $line {, }]"

# Each archive wire's guide length, against the 235 um run from stage 4 to
# the east pins that meets the slew limit
set wires {}
foreach net $archive_nets {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] >= 6} {
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    lappend wires [list [ord::dbu_to_microns $length] [$net getName]]
}
set wires [lsort -real -decreasing -index 0 $wires]
set over 0
foreach wire $wires {
    if {[lindex $wire 0] > 235.0} { incr over }
}
puts [format "post_groute: longest archive wires %s, %d over 235 um" \
    [join [lmap wire [lrange $wires 0 4] {format "%s %.1f um" [lindex $wire 1] [lindex $wire 0]}] ", "] $over]

# The router now holds the archive routes alone, so the stage's slack figures
# above are from before this route. Guides read back into the router gave
# the clock nets no wire, so the routed figures come from extraction.

# Slew at every archive input pin on these routes, worst over the corners
estimate_parasitics -global_routing
set worst_slew 0.0
set worst_pin  ""
set slow_pins  0
foreach net $archive_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew > 320.0} { incr slow_pins }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $name
        }
    }
}
puts [format "post_groute: worst archive slew %.1f ps at %s, %d pins over 320 ps" $worst_slew $worst_pin $slow_pins]
