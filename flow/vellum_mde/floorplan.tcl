# ==============================================================================
# floorplan.tcl           Block outline, slices, pins and archive fences
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design vellum_mde
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The slice size comes from its abstract. The channel is 10 um, and the
# spine takes the rest of a width of 1.2 times the height.
set slice_master [[ord::get_db] findMaster mde_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel 10.0
set height  [expr {2 * $slice_height + $channel}]
set width   [expr {round(1.2 * $height * $dbu) / double($dbu)}]
set spine   [expr {$width - 2 * $slice_width}]

# The mirrored east slices keep their channel pins on the M5 tracks only if
# the block width is a whole number of M5 pitches.
if {round($width * $dbu) % 48 != 0} {
    error "block width $width um is not a multiple of the 0.048 um M5 pitch"
}
puts [format "floorplan: block %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $width $height $spine $channel]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.54 $width $height" \
    -site asap7sc7p5t

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The slice has M4 tracks at y = 0.016 and M5 tracks at x = 0.024 (mod 0.048).
# The block's M4 offset puts the north slices' pins, at slice_height +
# channel + 0.016, and the mirrored south slices' pins, at slice_height -
# 0.016, on one grid. A 10 um channel makes the two agree.
set m4_offset [expr {(round(($slice_height + $channel + 0.016) * $dbu) % 48) / double($dbu)}]
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Each slice turns its spine edge to the spine and its channel edge to the
# channel, and its SRAM row lies along the block edge.
set east_x  [expr {$slice_width + $spine}]
set north_y [expr {$slice_height + $channel}]
foreach {name x y orient} [list \
        u_slice_nw 0        $north_y R0 \
        u_slice_ne $east_x  $north_y MY \
        u_slice_sw 0        0        MX \
        u_slice_se $east_x  0        R180] {
    set slice [$block findInst $name]
    if {$slice eq "NULL"} {
        error "no slice instance $name"
    }
    $slice setOrient $orient
    $slice setLocation [microns_to_dbu $x] [microns_to_dbu $y]
    $slice setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc interleave {first second} {
    set names {}
    foreach a $first b $second {
        lappend names $a $b
    }
    return $names
}

# Pins on M5 every fourth track (0.192 um), centred on the spine. The grid's
# M5 strap pairs (0.312 um wide, from x = 0.24 every 2.7 um) end 0.257 um
# below the north edge, against 0.517 um above the south one, and there a
# pin's wire beside a pair broke the M5 spacing in the block's route. A
# north pin that would stand within 0.2 um of a pair moves on to the next
# free track.
proc strap_clear {x} {
    set left [expr {0.24 + 2.7 * floor(($x - 0.24) / 2.7)}]
    foreach pair [list $left [expr {$left + 2.7}]] {
        if {$x > $pair - 0.2 && $x < $pair + 0.312 + 0.2} {
            return 0
        }
    }
    return 1
}

proc spine_pins {names y clear} {
    global width
    set span [expr {0.192 * ([llength $names] - 1)}]
    set x [expr {0.024 + 0.048 * round((($width - $span) / 2 - 0.024) / 0.048)}]
    if {$clear} {
        set count 0
        set span  0.0
        for {set trial $x} {$count < [llength $names]} {set trial [expr {$trial + 0.192}]} {
            if {[strap_clear $trial]} { incr count }
            set span [expr {$span + 0.192}]
        }
        set x [expr {0.024 + 0.048 * round((($width - $span) / 2 - 0.024) / 0.048)}]
    }
    foreach name $names {
        while {$clear && ![strap_clear $x]} {
            set x [expr {$x + 0.192}]
        }
        place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $y] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        set x [expr {$x + 0.192}]
    }
}

# South: detector stream with the core clock at its centre, then scan
set south_pins [concat \
    [lrange [ports s_axis_det_tdata*] 0 63] \
    s_axis_det_tvalid s_axis_det_tlast [ports s_axis_det_tuser*] s_axis_det_tready \
    rst_n clk \
    [lrange [ports s_axis_det_tdata*] 64 127] \
    scan_en scan_mode [interleave [ports scan_in*] [ports scan_out*]]]
spine_pins $south_pins 0 0

# North: map stream, ring clock and ring
set north_pins [concat \
    [ports m_axis_map_tdata*] m_axis_map_tvalid m_axis_map_tlast m_axis_map_tuser m_axis_map_tready \
    ring_clk ring_rst_n \
    [interleave [ports ring_in_data*] [ports ring_out_data*]] \
    ring_in_valid ring_out_valid ring_in_first ring_out_first ring_in_ready ring_out_ready]
spine_pins $north_pins $height 1

# West and east: the archive bus on M6 every fourth track (0.256 um), at
# y = 0.144 (mod 0.256) so that the M8 straps fit between its wires. Bits 0 to
# 255 run over the south slices' logic band, down from the channel, and bits
# 256 to 511 over the north band, up from it. arc_out_data[i] leaves at the
# height where arc_in_data[i] enters, so engines abut.
set archive_south [expr {0.144 + 0.256 * floor(($slice_height - 1.0 - 0.144) / 0.256)}]
set archive_north [expr {0.144 + 0.256 * ceil(($slice_height + $channel + 1.0 - 0.144) / 0.256)}]
proc archive_y {bit} {
    global archive_south archive_north
    if {$bit < 256} {
        return [format %.3f [expr {$archive_south - 0.256 * $bit}]]
    }
    return [format %.3f [expr {$archive_north + 0.256 * ($bit - 256)}]]
}
set valid_y [format %.3f [expr {0.016 + 0.064 * round(($slice_height + $channel / 2 - 0.016) / 0.064)}]]
for {set bit 0} {$bit < 512} {incr bit} {
    set y [archive_y $bit]
    place_pin -pin_name "arc_in_data\[$bit\]" -layer M6 -location [list 0 $y] \
        -pin_size {0.192 0.032} -force_to_die_boundary
    place_pin -pin_name "arc_out_data\[$bit\]" -layer M6 -location [list $width $y] \
        -pin_size {0.192 0.032} -force_to_die_boundary
}
place_pin -pin_name arc_in_valid -layer M6 -location [list 0 $valid_y] \
    -pin_size {0.192 0.032} -force_to_die_boundary
place_pin -pin_name arc_out_valid -layer M6 -location [list $width $valid_y] \
    -pin_size {0.192 0.032} -force_to_die_boundary

set placed [concat $south_pins $north_pins [ports arc_in_*] [ports arc_out_*]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no place on the block edges"
    }
}

# ------------------------------------------------------------------------------
# Archive fences
# ------------------------------------------------------------------------------

# The four stages of each half (u_arc_lo_stage1 to 4 for bits 0 to 255, hi for
# 256 to 511) stand in the spine at the half's crossing rows, one fence each,
# stage 1 to the west. A fence holds the stage's registers and valid copy, and
# from stage 2 on its clock gate. Each bit's flop and inverter, with the port
# buffer in stage 4 (1.89 um in all), stand in the row of its track, so a
# fence two of them wide leaves the rest of the spine to the distribution
# logic at the slice pins.
set fence_width 3.78
set fence_left  [expr {$slice_width + ($spine - 4 * $fence_width - 3 * 0.54) / 2}]
set halves [dict create \
    lo [list [expr {[archive_y 255] - 0.5}] [expr {[archive_y 0] + 0.5}]] \
    hi [list [expr {[archive_y 256] - 0.5}] [expr {[archive_y 511] + 0.5}]]]

dict for {half span} $halves {
    lassign $span bottom top
    for {set stage 1} {$stage <= 4} {incr stage} {
        set name  u_arc_${half}_stage$stage
        set left  [expr {$fence_left + ($stage - 1) * ($fence_width + 0.54)}]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [microns_to_dbu $left] [microns_to_dbu $bottom] \
            [microns_to_dbu [expr {$left + $fence_width}]] [microns_to_dbu $top]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {[string match "$name/*" [$inst getName]] || [string match "$name.*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        if {!$members} {
            error "archive stage $name has no cells"
        }
        puts "floorplan: $name fenced with $members cells"
    }
}

write_stage 2_1_floorplan
