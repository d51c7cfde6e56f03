# ==============================================================================
# check_ir.tcl            Static IR drop of each level and their sum
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set odb_file    $::env(TARGET_DB)
set figures_dir $::env(TARGETS_DIR)
set corner      [lindex $::env(CORNERS) 0]
if {![file exists $odb_file]} {
    error "check_ir: $odb_file is missing"
}

# The macros draw the power given below, so their own views are not read.
# The Liberty of an SRAM carries power of its own, which the analysis would
# add to the figure set for it.
set ::env(MACRO_LIBS) {}
read_db $odb_file
read_libraries
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set supply [dict get {WC 0.63 TC 0.70 BC 0.77} $corner]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Figures of another run, as written by this script or check_targets.tcl
proc read_figures {name} {
    global figures_dir
    set path $figures_dir/$name
    if {![file exists $path]} {
        error "check_ir: $path is missing, run the slice first"
    }
    set stream [open $path]
    set figures [read $stream]
    close $stream
    return $figures
}

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------

# The kit gives M8, M9 and V9 no resistance. They take M7's 0.401 ohm a square
# (10 ohm/um at the 0.04 um width) and V8's 6.3 ohm a cut.
set_layer_rc -layer M8 -resistance 1.0E-02
set_layer_rc -layer M9 -resistance 1.0E-02
set_layer_rc -via V9 -resistance 6.3E-03

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The power is that of the testbench's workload run in RTL, from 9 us, when all
# four slices solve frames, to its end. The run is built once for both levels,
# and again whenever a design or bench file is newer than its SAIF file.
package require json

set stream [open designs/vellum_mde.json]
set design [json::json2dict [read $stream]]
close $stream
set bench_top    [dict get $design bench top]
set bench_files  [concat [dict get $design files] [dict get $design bench files]]
set model_files  [lsort [glob tb/models/*.v]]
set activity_dir $figures_dir/workload
set saif_file    $activity_dir/workload.saif
set saif_from_ns 9000

set stale [expr {![file exists $saif_file]}]
foreach source [concat $bench_files $model_files] {
    if {!$stale && [file mtime $source] > [file mtime $saif_file]} {
        set stale 1
    }
}

if {$stale} {
    file delete -force $activity_dir
    file mkdir $activity_dir

    # The kit's clock gate model is a sequential table primitive, which
    # Verilator does not support, so a latch of the same function stands in.
    set stream [open $activity_dir/clock_gate.v w]
    puts $stream "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);"
    puts $stream "  reg open_gate;"
    puts $stream "  always_latch if (!CLK) open_gate = ENA | SE;"
    puts $stream "  assign GCLK = CLK & open_gate;"
    puts $stream "endmodule"
    close $stream

    # A delayed \$dumpvars crashed Verilator on this bench, so the main loop
    # starts the dump.
    set stream [open $activity_dir/main.cpp w]
    puts $stream [string map [list TOP V$bench_top] {#include "TOP.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include <cstdlib>
#include <memory>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<TOP> bench{new TOP{context.get(), ""}};
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(std::getenv("SAIF_FILE"));
    const double from_ps = 1e3 * std::atof(std::getenv("SAIF_FROM_NS"));

    bench->eval();
    while (!context->gotFinish() && bench->eventsPending()) {
        context->time(bench->nextTimeSlot());
        bench->eval();
        if (context->time() >= from_ps) saif.dump(context->time());
    }
    bench->final();
    saif.close();
    return 0;
}}]
    close $stream

    # Verilator's optimizer stops with an internal error (V3Localize) on this
    # bench when tracing is on, so the model is built with -O0.
    set includes {}
    foreach folder [dict get $design inc] {
        lappend includes -I$folder
    }
    if {[catch {exec verilator --cc --exe --build --trace-saif --timing -O0 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
            --top-module $bench_top {*}$includes -j 4 --Mdir $activity_dir/obj -o workload \
            {*}$model_files $activity_dir/clock_gate.v {*}$bench_files $activity_dir/main.cpp \
            >& $activity_dir/build.log}]} {
        error "check_ir: the workload run does not build, see $activity_dir/build.log"
    }
    set ::env(SAIF_FILE)    $saif_file
    set ::env(SAIF_FROM_NS) $saif_from_ns
    catch {exec $activity_dir/obj/workload +test=workload >& $activity_dir/run.log}
    set stream [open $activity_dir/run.log]
    set run_log [read $stream]
    close $stream
    if {![regexp {BENCH PASS} $run_log] || [regexp {BENCH FAIL} $run_log] || ![file exists $saif_file]} {
        file delete -force $saif_file
        error "check_ir: the workload run failed, see $activity_dir/run.log"
    }
}

# Toggles in a clk cycle and share of time high, of each net under the design
set clk_period_ps [expr {1e12 * [[sta::find_clock clk] period]}]
set scope  [list $bench_top dut]
set path   {}
set kinds  {}
set rates  [dict create]
set stream [open $saif_file]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE 1ps\)} $line]} {
        set timescale_ok 1
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
        set cycles [expr {($duration - 1e3 * $saif_from_ns) / $clk_period_ps}]
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend kinds instance
        lappend path [string map {\\ ""} $name]
    } elseif {$line eq "(NET"} {
        lappend kinds net
    } elseif {$line eq ")"} {
        if {[lindex $kinds end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set kinds [lrange $kinds 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name low high toggles]} {
        if {[lrange $path 0 1] ne $scope} continue
        set key [join [concat [lrange $path 2 end] [list [string map {\\ ""} $name]]] .]
        dict set rates $key [list [expr {$toggles / $cycles}] [expr {double($high) / ($low + $high)}]]
    }
}
close $stream
if {![info exists timescale_ok] || ![info exists cycles] || ![dict size $rates]} {
    error "check_ir: $saif_file holds no activity of $bench_top.dut in ps"
}

# A slice takes the rates of the busiest of the four, by the toggles of its nets
set prefix ""
if {$level eq "mde_slice"} {
    set totals [dict create]
    dict for {key value} $rates {
        if {[regexp {^(u_slice_\w+)\.} $key -> slice]} {
            if {![dict exists $totals $slice]} {
                dict set totals $slice 0.0
            }
            dict set totals $slice [expr {[dict get $totals $slice] + [lindex $value 0]}]
        }
    }
    set busiest 0.0
    dict for {slice total} $totals {
        if {$total > $busiest} {
            set busiest $total
            set prefix $slice.
        }
    }
    puts "activity of $prefix"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Flip-flop outputs and input ports take the workload's rates by their RTL
# names, and the timer carries them through the logic.
set flops     0
set annotated 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    incr flops
    set key $prefix[string map {\\ "" / .} [regsub {\$_.*$} [$inst getName] {}]]
    if {![dict exists $rates $key]} continue
    lassign [dict get $rates $key] rate duty
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set_power_activity -pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -activity $rate -duty $duty
        }
    }
    incr annotated
}

set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk} || [sta::port_direction $port] ne "input" || ![dict exists $rates $prefix$name]} continue
    lassign [dict get $rates $prefix$name] rate duty
    set_power_activity -input_ports $name -activity $rate -duty $duty
    incr ports
}
puts "workload rates on $annotated of $flops flip-flops and $ports input ports"

# Without the rates the timer would take its default activity, which is not
# the workload's.
if {$annotated < 0.95 * $flops} {
    error "check_ir: only $annotated of $flops flip-flops have a rate from the workload run"
}
estimate_parasitics -placement

# SRAMs draw the power that the specification states for them, and each slice
# the total that its own run of this check measured.
set macro_power [dict create fakeram_256x128 3.0e-3 fakeram_256x64 1.8e-3]
if {$level eq "vellum_mde"} {
    set slice_figures [read_figures mde_slice.ir]
    dict set macro_power mde_slice [dict get $slice_figures power_w]
}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_power $master]} {
        error "check_ir: no power for macro [$inst getName] ($master)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
}

set cell_total 0.0
foreach inst [sta::network_leaf_instances] {
    set cell_total [expr {$cell_total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set power_total [expr {$cell_total + $macro_total}]
puts [format "power at %s with the workload's activity: %.1f mW (cells %.1f mW, macros %.1f mW)" $corner \
    [expr {1e3 * $power_total}] [expr {1e3 * $cell_total}] [expr {1e3 * $macro_total}]]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The block feeds the slice only through its stacked vias, at the points of
# signoff/mde_slice.sources.toml that make power-sources takes from the block
# grid. They are in the slice's own frame, each net from the placement with the
# fewest stacks. Every supply pin is replaced by short pins across its strap at
# those points, so a strap that no stack lands on shows its drop. The database
# is not written.
#
# The analysis merges grid nodes closer than ten track pitches and takes as
# sources only the nodes left inside a pin, so a shorter pin can lose its feed
# without a warning. Each pin therefore runs ten pitches along the strap either
# side of its point, which is still shorter than the block's via arrays there.
proc feed_at_points {net_name points} {
    global block dbu sources_file
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    set die   [$block getDieArea]
    set pins  {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set fed  0
    foreach point $points {
        lassign $point layer_name x_um y_um
        set x [expr {[$die xMin] + round($x_um * $dbu)}]
        set y [expr {[$die yMin] + round($y_um * $dbu)}]
        set landed 0
        foreach pin $pins {
            lassign $pin layer left bottom right top
            if {[$layer getName] ne $layer_name} continue
            if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
            set reach [expr {10 * [$layer getPitch]}]
            if {$right - $left < $top - $bottom} {
                set bottom [expr {max($bottom, $y - $reach)}]
                set top    [expr {min($top, $y + $reach)}]
            } else {
                set left   [expr {max($left, $x - $reach)}]
                set right  [expr {min($right, $x + $reach)}]
            }
            odb::dbBox_create $bpin $layer $left $bottom $right $top
            set landed 1
            break
        }
        if {$landed} {
            incr fed
        } else {
            fail "$sources_file: $net_name source $layer_name ($x_um, $y_um) lands on no $net_name pin"
        }
    }
    $bpin setPlacementStatus FIRM
    return $fed
}

# The block is fed from package bumps over it, as Vellum-MDE Integration
# Notes, section 7.1, plans them: 16 um pads on a 50 um pitch, VDD and VSS
# alternating along rows and columns, as many columns and rows as the block
# holds (10 by 8 on 483.744 x 403.12 um), centred on the block. A bump feeds
# the M9 straps of its own net under its pad. The notes count on every pad
# covering a strap of its net wherever the array stands, so a pad over none
# fails the check.
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

# Bumps {net x y landed} of the centred array
proc place_bumps {} {
    global block dbu straps
    set die   [$block getDieArea]
    set pitch [expr {50 * $dbu}]
    set half  [expr {8 * $dbu}]
    set columns [expr {int(([$die dx] - 2 * $half) / $pitch) + 1}]
    set rows    [expr {int(([$die dy] - 2 * $half) / $pitch) + 1}]
    set x0 [expr {([$die xMin] + [$die xMax] - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {([$die yMin] + [$die yMax] - ($rows - 1) * $pitch) / 2}]
    set bumps {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            set x [expr {$x0 + $i * $pitch}]
            set y [expr {$y0 + $j * $pitch}]
            set landed 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 < $x + $half && $sx1 > $x - $half && $sy0 < $y + $half && $sy1 > $y - $half} {
                    set landed 1
                    break
                }
            }
            lappend bumps [list $net_name $x $y $landed]
        }
    }
    puts [format "bumps: %d columns by %d rows on a 50 um pitch, centred" $columns $rows]
    return $bumps
}

# A voltage source file of the landed bumps of one net
proc write_sources {bumps net_name volts file_name} {
    global dbu
    set stream [open $file_name w]
    set placed 0
    set missed 0
    foreach bump $bumps {
        lassign $bump net x y landed
        if {$net ne $net_name} continue
        if {!$landed} {
            incr missed
            continue
        }
        puts $stream [format "%.3f, %.3f, 16.0, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $volts]
        incr placed
    }
    close $stream
    puts "$net_name: $placed bumps on its M9 straps, $missed over none"
    if {$missed} {
        fail "$missed $net_name bumps over no M9 strap of their net"
    }
    return $placed
}

if {$level eq "vellum_mde"} {
    set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
    set bumps [place_bumps]
}

# Slice sources
if {$level eq "mde_slice"} {
    set sources_file signoff/mde_slice.sources.toml
    if {![file exists $sources_file]} {
        fail "$sources_file is missing"
    } else {
        set points   [dict create VDD {} VSS {}]
        set net_name ""
        set stream   [open $sources_file]
        while {[gets $stream line] >= 0} {
            regsub {#.*} $line {} line
            regexp {^\s*sources\.(\w+)\s*=} $line -> net_name
            foreach {-> layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
                dict lappend points $net_name [list $layer_name $x $y]
            }
        }
        close $stream
        foreach net_name {VDD VSS} {
            set net_points [dict get $points $net_name]
            if {![llength $net_points]} {
                fail "$sources_file has no $net_name sources"
                continue
            }
            set fed [feed_at_points $net_name $net_points]
            puts "$net_name: $fed of [llength $net_points] sources of $sources_file on its pins"
        }
    }

    # A drop taken without every feed of the block says nothing, so the check
    # stops here.
    if {$failures} {
        puts "check_ir: $level FAILED ($failures)"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Drop on each rail
# ------------------------------------------------------------------------------

# Worst drop at a cell or macro supply pin, in volts, from the voltage file
proc worst_drop {file_name volts} {
    set stream [open $file_name]
    gets $stream
    set worst 0.0
    set where ""
    set pins 0
    while {[gets $stream line] >= 0} {
        incr pins
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
    }
    close $stream
    if {!$pins} {
        error "check_ir: $file_name holds no supply pin"
    }
    return [list $worst $where]
}

set figures [dict create power_w $power_total]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
}
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set voltage_file $figures_dir/${level}_$net_name.voltage.csv
    if {$level eq "mde_slice"} {
        analyze_power_grid -net $net_name -voltage_file $voltage_file
    } else {
        set source_file $figures_dir/${level}_$net_name.vsrc
        if {![write_sources $bumps $net_name $volts $source_file]} {
            error "check_ir: no $net_name bump lands on an M9 strap of its net"
        }
        analyze_power_grid -net $net_name -voltage_file $voltage_file -vsrc $source_file
    }
    lassign [worst_drop $voltage_file $volts] drop where
    set share [expr {100.0 * $drop / $supply}]
    puts [format "ir drop %s %s: %.2f%% (%.1f mV at %s)" $level $net_name $share [expr {1e3 * $drop}] $where]
    if {$level eq "mde_slice" && $share > 1.0} {
        fail [format "%s drops %.2f%% in the slice, above its 1.0%% share" $net_name $share]
    }
    dict set figures ${net_name}_pct $share
}

set stream [open $figures_dir/$level.ir w]
puts $stream $figures
close $stream

# ------------------------------------------------------------------------------
# Sum of both levels
# ------------------------------------------------------------------------------

# The 3% limit on each rail is shared as 1.0% in the slice and 2.0% in the
# block. The slice run judges its own share, and here the sum is judged and
# each share is reported.
if {$level eq "vellum_mde"} {
    foreach net_name {VDD VSS} {
        set slice_share [dict get $slice_figures ${net_name}_pct]
        set top_share   [dict get $figures ${net_name}_pct]
        set sum [expr {$slice_share + $top_share}]
        puts [format "ir drop sum %s: slice %.2f%% (share 1.0%%) + block %.2f%% (share 2.0%%) = %.2f%% (limit 3.0%%)" \
            $net_name $slice_share $top_share $sum]
        if {$sum > 3.0} {
            fail [format "%s drops %.2f%% over both levels, above 3%%" $net_name $sum]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_ir: $level FAILED ($failures)"
    exit 1
}
puts "check_ir: $level passed"
