# ==============================================================================
# scan.tcl                Swap flops for their scan twins
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_stage 2_3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQNxN becomes SDFHxN of the same Vt
# by hand. Both have CLK, D and QN. SE joins scan_en here, and SI is stitched
# after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

global_connect

write_stage 3_1_scan
