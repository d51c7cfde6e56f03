# ==============================================================================
# load.tcl                Libraries and constraints for each stage
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(LEVEL)
set level_dir    $::env(LEVEL_DIR)
set sdc_file     $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

proc vt_tag {vt} {
    return [string map {SLVT SL LVT L RVT R} $vt]
}

# The kit ships a second FF view of SIMPLE RVT. The first by name is the one
# that the rest of the FF set was characterized with.
proc liberty_files {corner} {
    global platform_dir
    set process [dict get {WC SS TC TT BC FF} $corner]
    set files {}
    foreach vt $::env(VT_LIST) {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]]
            if {![llength $found]} {
                error "no $family $vt $process Liberty in $platform_dir/lib/NLDM"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach lib $::env(MACRO_LIBS) {
        lappend files [string map [list CORNER $corner] $lib]
    }
    return $files
}

proc read_lefs {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Corner names follow the kit: WC is the slow corner, BC the fast one.
proc read_libraries {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    set corners $::env(CORNERS)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty_files $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [liberty_files [lindex $corners 0]] {
            read_liberty $lib
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# What drives a net, looking through buffers and inverters: {inst INST},
# {port BTERM} or {none}.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
            }
            return none
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

proc read_constraints {} {
    global platform_dir sdc_file
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
}

proc read_stage {name} {
    global level_dir
    read_db $level_dir/$name.odb
    read_libraries
    read_constraints
}

proc write_stage {name} {
    global level_dir
    write_db $level_dir/$name.odb
}
