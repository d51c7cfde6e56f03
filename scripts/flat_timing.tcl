# ==============================================================================
# flat_timing.tcl         Flat timing of the block with its four slices
# ==============================================================================

# BLOCK_SDC is the block SDC as scripts/block_reference.tcl writes it from the
# block's own session for the same corner and mode, with each port delay's
# reference pin named. Read here as it stands, the block SDC would count the
# block's port delays from the mean over the slices' registers too.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

foreach name {CORNER SIGNOFF_MODE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF BLOCK_SDC PLATFORM_DIR REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF BLOCK_SDC} {
    if {![file readable $::env($name)]} {
        puts "flat_timing: $::env($name) ($name) cannot be read"
        exit 1
    }
}
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set report [open $::env(REPORT) w]

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

set process [dict get {WC SS BC FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]]
        if {![llength $found]} {
            puts "flat_timing: no $family $vt $process Liberty"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vellum_mde

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
report_parasitic_annotation

read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Whole-design slack
# ------------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts $report [format "corner %s mode %s: worst setup %.1f ps, worst hold %.1f ps" $corner $mode $setup $hold]
if {$setup < 0} { fail [format "worst setup slack %.1f ps" $setup] }
if {$hold < 0}  { fail [format "worst hold slack %.1f ps" $hold] }
report_checks -path_delay max -group_path_count 5 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 5 > $::env(REPORT).hold

# ------------------------------------------------------------------------------
# Slice port paths against the budgets
# ------------------------------------------------------------------------------

# The slice sign-off configuration holds the same budgets: the time outside
# the slice, counted from the mean clock arrival at the slice's registers.
# The last chain of each slice runs on ring_clk.
if {$mode eq "func"} {
    set scan_clk_budget  450
    set scan_ring_budget 2100
} else {
    set scan_clk_budget  3000
    set scan_ring_budget 3000
}
set budgets [list \
    {scan_in* scan_out*}                          clk      $scan_clk_budget \
    {ring_in_* ring_out_* ring_rst_n}             ring_clk 2100 \
    {pix_* res_* seq_* bnd_sp_* bnd_ch_* rst_n}   clk      450]

proc budget_of {port} {
    global budgets scan_ring_budget
    if {$port in {scan_in[3] scan_out[3]}} { return [list ring_clk $scan_ring_budget] }
    foreach {patterns clock budget} $budgets {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return [list $clock $budget] }
        }
    }
    return {}
}

# Mean arrival of each clock at each slice's registers, midway between early
# and late, in ps: {slice {clock mean}}.
proc mean_latencies {slices} {
    set sums [dict create]
    foreach clock {clk ring_clk} {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set slice [lindex [split [get_full_name $pin] /] 0]
            if {$slice ni $slices} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            # A register that the mode leaves unclocked reads an infinite
            # arrival, which would make the mean undefined.
            if {![string is double -strict $early] || ![string is double -strict $late]} continue
            if {abs($early) > 1e29 || abs($late) > 1e29} continue
            dict lappend sums $slice $clock [expr {($early + $late) / 2.0}]
        }
    }
    set means [dict create]
    foreach slice $slices {
        foreach clock {clk ring_clk} {
            if {![dict exists $sums $slice] || ![dict exists [dict get $sums $slice] $clock]} continue
            set values [dict get $sums $slice $clock]
            dict set means $slice $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

# Worst of rise and fall for a pin property that may be empty.
proc worst {pin property side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_${edge}]
        if {$value ne "" && [string is double $value] && abs($value) < 1e29} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$side {*}$values]
}

if {$mode eq "func"} {
    set periods {clk 888.8 ring_clk 4000.0}
} else {
    set periods {clk 10000.0 ring_clk 10000.0}
}
puts $report [format "%-12s %-28s %-9s %9s %9s %9s %9s" slice port clock budget used_max used_min margin]

set means [mean_latencies $slices]
foreach slice $slices {
    set latency [dict create]
    foreach clock {clk ring_clk} {
        if {![dict exists $means $slice $clock]} {
            fail "$slice: no register on $clock"
            continue
        }
        set mean [dict get $means $slice $clock]
        dict set latency $clock $mean
        puts $report [format "%-12s mean latency of %s: %.1f ps" $slice $clock $mean]
    }

    foreach port_pin [get_pins $slice/*] {
        set port [get_property $port_pin lib_pin_name]
        # Clocks have no budget, and case analysis holds the test controls
        # constant in both modes.
        if {$port in {clk ring_clk scan_en scan_mode}} continue
        set entry [budget_of $port]
        if {![llength $entry]} {
            fail "$slice/$port: no budget"
            continue
        }
        lassign $entry clock budget
        if {![dict exists $latency $clock]} continue
        set mean   [dict get $latency $clock]
        set period [dict get $periods $clock]
        set direction [get_property $port_pin direction]

        # The first cell inside the slice for an input, its driver for an output
        set inner {}
        foreach pin [get_pins -of_objects [get_nets $slice/$port]] {
            if {[get_property $pin is_hierarchical]} continue
            set pin_direction [get_property $pin direction]
            if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
                lappend inner $pin
            }
        }
        if {![llength $inner]} continue

        set used_max ""
        set used_min ""
        foreach pin $inner {
            if {$direction eq "input"} {
                set late  [worst $pin arrival_max max]
                set early [worst $pin arrival_min min]
                if {$late ne ""}  { set use [expr {$late - $mean}] }
                if {$early ne ""} { set use_min [expr {$early - $mean}] }
            } else {
                set late  [worst $pin arrival_max max]
                set slack [worst $pin slack_max min]
                set early [worst $pin arrival_min min]
                set hold  [worst $pin slack_min min]
                if {$late ne "" && $slack ne ""} { set use [expr {$mean + $period - ($late + $slack)}] }
                if {$early ne "" && $hold ne ""} { set use_min [expr {$mean - ($early - $hold)}] }
            }
            if {[info exists use]} {
                if {$used_max eq "" || $use > $used_max} { set used_max $use }
                unset use
            }
            if {[info exists use_min]} {
                if {$used_min eq "" || $use_min < $used_min} { set used_min $use_min }
                unset use_min
            }
        }
        if {$used_max eq ""} continue

        set margin [expr {$budget - $used_max}]
        puts $report [format "%-12s %-28s %-9s %9.1f %9.1f %9s %9.1f" $slice $port $clock $budget $used_max \
            [expr {$used_min eq "" ? "-" : [format %.1f $used_min]}] $margin]
        if {$margin < 0} {
            fail [format "%s/%s uses %.1f ps outside the slice, budget %.1f ps" $slice $port $used_max $budget]
        }
        if {$used_min ne "" && $used_min < 0} {
            fail [format "%s/%s is %.1f ps short of its hold budget of 0 outside the slice" $slice $port $used_min]
        }
    }
}

close $report
if {$failures} {
    puts "flat_timing: $corner $mode FAILED ($failures)"
    exit 1
}
puts "flat_timing: $corner $mode passed"
exit 0
