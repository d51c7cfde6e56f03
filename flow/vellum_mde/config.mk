# ==============================================================================
# config.mk               Block synthesis settings for ORFS
# ==============================================================================

export DESIGN_NAME     = vellum_mde
export DESIGN_NICKNAME = vellum_mde
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/vellum_mde.sdc

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# ASAP7_USE_VT comes from the Makefile (SYNTH_VT).
# The SRAM views let the slice RTL elaborate before it is made a black box.
export CORNER          = WC
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The slice is a hardened block, so synthesis keeps it as a black box and the
# flow places it from the abstract of the placed slice. A black box has no
# size, so the block keeps its whole hierarchy instead of sorting modules by
# size.
export SYNTH_BLACKBOXES        = mde_slice
export SYNTH_MINIMUM_KEEP_SIZE =

# The kit's adder map (FAx1, HAxp5) builds ripple carries that miss the
# core clock, so adders are left to Yosys and ABC. ABC_AREA selects the ABC
# script that maps for delay, despite its name.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8
