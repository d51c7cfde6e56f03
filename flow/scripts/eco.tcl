# ==============================================================================
# eco.tcl                 Timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/figures.tcl

# The stage runs either in the detailed route's own session (route.tcl sets
# eco_in_session), where the router still holds its routes and takes up only
# the nets that change, or in a session of its own on the routed database.
set in_session [info exists eco_in_session]
if {!$in_session} {
    set ::clock_tree_built 1
    read_stage 5_2_route
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/scripts/route_reserves.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDFL* ICG*}]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_eco_routed.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $level_dir/5_3_eco_routed.spef
}
report_slacks "eco: routed,"
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -scenes $corner -format full_clock_expanded
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

# Every cell's master, place and pin nets before the repair, so that the
# cells it changes, and their nets, can be found afterwards. Nets are kept by
# name, because the repair may remove some.
proc cell_state {inst} {
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [cell_state $inst]
}
set stage_start [clock seconds]

# The repair runs inside an incremental global route, which must track the
# nets that it changes (without it, the first cell swap crashed the router's
# callback). Its buffering moves stopped on global routes that they could not
# rebuild (RSZ-0074), so the setup repair only swaps threshold voltages,
# sizes cells and swaps pins. repair_design stops here in the same way
# (RSZ-0074 on the slice), so slew is repaired at global route, 20% inside
# its limits, and here only by resizing drivers. The global-route repair
# aims inside the limits by the measured gap, so this stage is left with a
# few endpoints.
global_route -start_incremental

# A level may change its clock structure first
set pre_eco $::env(FLOW_DIR)/$level/pre_eco.tcl
if {[file exists $pre_eco]} {
    source $pre_eco
}

# ------------------------------------------------------------------------------
# Slew leftovers
# ------------------------------------------------------------------------------

# repair_design cannot buffer on a routed database (RSZ-0074), and the
# global route's last setup repair, on the route's own estimate, left nets
# over the slew limit (167 pins at SS on the slice). The driver of each such
# net takes the next larger drive of its family, one step a round. Four
# rounds left a BUFx6f on a 73 um net of fanout 11 still climbing.
proc drive_size {name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)(p[0-9]+)?([a-z]*)_(ASAP7_75t_[A-Z]+)$} $name -> family point whole fraction suffix vt]} {
        return ""
    }
    set size [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
    if {$fraction ne ""} {
        set size [expr {$size + double("0.[string range $fraction 1 end]")}]
    }
    return [list $family $vt $size]
}

# The next larger drive of a cell's family: a larger size at the same
# threshold voltage, or else the same size at a faster one
proc larger_master {master} {
    lassign [drive_size [$master getName]] family vt size
    if {$family eq ""} { return "" }
    set speed {ASAP7_75t_R 0 ASAP7_75t_L 1 ASAP7_75t_SL 2}
    set terms {}
    foreach mterm [$master getMTerms] { lappend terms [$mterm getName] }
    set best ""
    set best_rank {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            lassign [drive_size [$other getName]] other_family other_vt other_size
            if {$other_family ne $family} continue
            if {$other_vt eq $vt && $other_size > $size} {
                set rank [list 0 $other_size]
            } elseif {$other_size == $size && [dict get $speed $other_vt] > [dict get $speed $vt]} {
                set rank [list 1 [dict get $speed $other_vt]]
            } else {
                continue
            }
            set other_terms {}
            foreach mterm [$other getMTerms] { lappend other_terms [$mterm getName] }
            if {[lsort $other_terms] ne [lsort $terms]} continue
            set lib_cell [get_lib_cells -quiet */[$other getName]]
            if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
            if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
                ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                set best $other
                set best_rank $rank
            }
        }
    }
    return $best
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The drivers are sized against a limit 20 ps inside the Liberty one. On
# the block, three detector-port nets that this stage had brought under
# 0.32 ns on the route before it read up to 0.326 ns once the stage's own
# route was extracted (Block Route and First Sign-Off Run, section 18).
set slew_margin 20.0
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
set resized_for_slew 0
for {set round 1} {$round <= 10} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { lappend drivers [$candidate getInst] }
        }
    }
    set drivers [lsort -unique $drivers]
    set swapped 0
    foreach inst $drivers {
        if {[$inst isDoNotTouch]} continue
        set larger [larger_master [$inst getMaster]]
        if {$larger eq ""} continue
        if {[$inst swapMaster $larger]} { incr swapped }
    }
    puts "eco: slew round $round, [llength $drivers] drivers, $swapped resized"
    incr resized_for_slew $swapped
    if {!$swapped} break
}
set over [slew_violators]
puts "eco: [llength $over] pins over the slew limit after $resized_for_slew resizes: [lrange $over 0 19]"

# A net still over the limit gets a buffer at the centre of its pins, which
# takes over every load. Its driver had no larger drive (AOI211x1 on SLVT
# drove 38 um at 0.474 ns on the slice), or the wire itself set the slew (a
# BUFx24 on a 73 um net of fanout 11). The setup repair below then judges
# the paths through the new buffer.
set slew_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set slew_nets {}
foreach name $over {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getBTerms]]} continue
    lappend slew_nets $net
}
set buffered 0
foreach net [lsort -unique $slew_nets] {
    set driver ""
    set loads {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        } elseif {[$candidate isInputSignal]} {
            lappend loads $candidate
        }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
    set buffer [odb::dbInst_create $block $slew_buffer slew_buffer_$buffered]
    set output [odb::dbNet_create $block slew_buffer_${buffered}_out]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach pin [list $driver {*}$loads] {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set count [expr {[llength $loads] + 1}]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "eco: $buffered nets buffered for slew, [llength [slew_violators]] pins over the limit left"
set_max_transition 320.0 [current_design]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------


repair_timing -setup -setup_margin 10 -skip_last_gasp -sequence "vt_swap,sizeup,swap"
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# ------------------------------------------------------------------------------
# Hold leftovers
# ------------------------------------------------------------------------------

# repair_timing leaves two kinds of hold miss. A scan input whose flop's output
# also drives a functional path with little setup slack is left because the
# repair judges setup at the driver, and an input on a don't-touch net (the
# archive stage-1 inputs, whose nets cross the slices) cannot be buffered.
# Each gets a chain of delay buffers in front of its pin, which nothing else
# reads, as long as its setup slack covers the chain. insert_buffer crashed
# naming its cell (signal 11 in makeNewInstName), so the chain is built in the
# database. A fenced flop's chain stands just west of its fence, in its row.
# Don't-touch inputs are delayed to 35 ps. Delayed to 25 ps, the archive input
# arc_in_data[285] kept 5.0 ps after the block's final stage on the final
# slice views, and flat timing read it 4.5 ps worse again in shift mode
# (First Flat Timing Run, section 10). Their setup slack is about 200 ps.
#
# Flat timing of both levels read hold at two block input ports 4 to 8 ps
# worse than the block's own sign-off did (First Flat Timing Run, section 9),
# so a level may ask its input-port paths for more hold slack than the rest.
set delay_cell   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_target  5.0
set touch_target 35.0
set port_target  [expr {[info exists ::env(PORT_HOLD_TARGET)] ? $::env(PORT_HOLD_TARGET) : 0.0}]
set hold_step    10.0
set setup_step   25.0
set leftovers {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $touch_target] {
    set pin   [$path_end pin]
    set iterm [sta::sta_to_db_pin $pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$iterm eq "NULL"} continue
    set start [lindex [[$path_end path] pins] end]
    set from_port [expr {[$start is_top_level_port] && ![sta::is_clock $start]}]
    if {[[$iterm getNet] isDoNotTouch]} {
        lappend leftovers [list $iterm $slack $touch_target]
    } elseif {$from_port && $slack < $port_target} {
        lappend leftovers [list $iterm $slack $port_target]
    } elseif {[string match */SI [get_full_name $pin]] && $slack < $scan_target} {
        lappend leftovers [list $iterm $slack $scan_target]
    }
}

# Every path is read before the first query or edit, since either invalidates
# the paths found.
set delayed 0
set added   0
set short   {}
foreach leftover $leftovers {
    lassign $leftover iterm hold target
    set setup [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    set net   [$iterm getNet]
    set count [expr {int(ceil(($target - $hold) / $hold_step))}]
    if {[string is double -strict $setup]} {
        set room [expr {int(floor(($setup - $scan_target) / $setup_step))}]
        if {$room < $count} {
            lappend short "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set count [expr {max(0, $room)}]
        }
    }
    if {!$count} continue

    set inst  [$iterm getInst]
    set box   [$inst getBBox]
    set x     [$box xMin]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set fence [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {[$fence xMin] - [$delay_cell getWidth]}]
    }

    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    set driven $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_cell hold_delay_$added]
        set output [odb::dbNet_create $block hold_delay_${added}_out]
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        set driven $output
        incr added
    }
    $iterm connect $driven
    $net setDoNotTouch $touch
    incr delayed
}
puts "eco: $delayed inputs delayed by $added buffers"
if {[llength $short]} {
    puts "eco: [llength $short] inputs with too little setup slack for a full chain: [lrange $short 0 9]"
}

# ------------------------------------------------------------------------------
# Legalization and changed nets
# ------------------------------------------------------------------------------

# Only new and resized cells may move. Every other placed cell is locked
# while the placer legalizes, so that the routed wires still reach its pins.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is changed when a cell on it is new, resized, moved or reconnected.
set changed_cells 0
set changed_nets  [dict create]
foreach inst [$block getInsts] {
    set state [cell_state $inst]
    if {[dict exists $before $inst] && [dict get $before $inst] eq $state} continue
    incr changed_cells
    set names [lindex $state 4]
    if {[dict exists $before $inst]} {
        lappend names {*}[lindex [dict get $before $inst] 4]
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} { dict set changed_nets $net 1 }
    }
}
puts "eco: $changed_cells cells changed on [dict size $changed_nets] nets"

global_route -end_incremental -congestion_report_file $level_dir/5_3_eco_overflow.rpt
global_connect

# The incremental route takes a changed net on any signal layer, and the
# block's delayed archive inputs came back on M2 to M5 with 347 ps of wire
# delay at SS. The level's own reroute of the changed archive nets runs
# again, and the layers are set back for the detailed route.
set post_groute $::env(FLOW_DIR)/$level/post_groute.tcl
if {[file exists $post_groute]} {
    set archive_report  $level_dir/5_3_eco_overflow_archive.rpt
    set archive_changed [dict keys $changed_nets]
    source $post_groute
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# A router that starts in a new session routes every net that has a guide
# again and cannot keep the wires that it reads. With only the changed nets'
# wires removed (435 nets on the slice), it assigned tracks to every guide
# and read 1,918,619 violations halfway through its first pass. With the
# guides of the kept nets cleared as well, it broke those nets apart
# (checkConnectivity errors on untouched nets) and read 4,230,706 (Slice
# Back End of the Frozen RTL, sections 14 and 15). In a session of its own
# the stage therefore removes every signal wire and routes the whole level
# again over the guides. The wires go only after the incremental global
# route has ended. Removed before it, they kept the slice's incremental
# route in maze routing for over 28 minutes (section 13). In the route's
# session the router follows the database's changes itself, and every wire
# stays.
if {!$in_session} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: wires of $removed nets removed, [expr {[clock seconds] - $stage_start}] s into the repair"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
detailed_route -output_drc $level_dir/5_3_eco_drc.rpt -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $route_start}] s"

check_antennas -report_file $level_dir/5_3_eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
report_design_area
puts "eco: [drt::detailed_route_num_drvs] violations"

write_stage 5_3_eco
