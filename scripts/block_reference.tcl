# ==============================================================================
# block_reference.tcl     Block constraints as the block's own session reads them
# ==============================================================================

# The block SDC counts its port delays from the register whose clock arrival
# is nearest the mean of the block's registers. In a flat netlist that mean
# would take in the four slices' registers too, and the reference would move
# (474.4 ps against 575.5 ps at SS on the block of the first flat run). This
# session reads the block as its sign-off does, with the slice as its timing
# view, and writes the constraints out with each port's reference pin named,
# so that the flat session keeps the block's own reference.

foreach name {CORNERS SIGNOFF_MODE DB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "block_reference: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF} {
    if {![file readable $::env($name)]} {
        puts "block_reference: $::env($name) ($name) cannot be read"
        exit 1
    }
}
if {[llength $::env(CORNERS)] != 1} {
    puts "block_reference: one corner a session, not '$::env(CORNERS)'"
    exit 1
}

source $::env(FLOW_DIR)/scripts/load.tcl
read_lefs
read_libraries
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUT)

# Every port delay of the block SDC is counted from a reference pin, so a
# written file without one is not the block's reference.
set file [open $::env(OUT)]
set referenced 0
while {[gets $file line] >= 0} {
    if {[string match "set_*put_delay*-reference_pin*" $line]} { incr referenced }
}
close $file
if {!$referenced} {
    puts "block_reference: $::env(OUT) holds no port delay with a reference pin"
    exit 1
}
puts "block_reference: $referenced port delays with a reference pin in $::env(OUT)"
exit 0
