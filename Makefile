# ==============================================================================
# Makefile                Vellum-MDE build, flow and checks
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -exit -no_init -threads 4
PYTHON       := python3

SLICE        := $(BUILD)/mde_slice
TOP          := $(BUILD)/vellum_mde
SLICE_DESIGN ?= designs/mde_slice.json
TOP_DESIGN   ?= designs/vellum_mde.json

# ==============================================================================
# Flow settings
# ==============================================================================

# The first Vt gives the flops and clock buffers. The clock gate wrapper names
# ICGx1_ASAP7_75t_R, so RVT stays in the list. Synthesis maps to LVT and RVT
# only. With SLVT there the placed slice took 29.0% SLVT cells, over the 28%
# limit that scripts/check_floorplan.tcl holds. Timing repair after placement
# may still swap cells on failing paths to SLVT.
SYNTH_VT     ?= LVT RVT
VT_LIST      ?= LVT RVT SLVT
CORNERS      := WC
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SRAM_LEFS    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS    := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SLICE_VIEWS  := $(SLICE)/views
SLICE_EARLY  := $(SLICE)/views_early

# The two levels' stages run side by side in make signoff, and their thread
# counts together fill the 15 cores. A stage's result repeats exactly only at
# the same count.
SLICE_THREADS ?= 8
TOP_THREADS   ?= 7

# Fields of a design file: files, include folders and defines
design_field = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

STAGE_ENV    := FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(VT_LIST)" CORNERS="$(CORNERS)" \
                QT_QPA_PLATFORM=offscreen
SLICE_ENV    := $(STAGE_ENV) LEVEL=mde_slice LEVEL_DIR=$(SLICE) SDC_FILE=constraints/mde_slice.sdc \
                ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SCAN_CHAINS="clk {0 1 2} ring_clk 3" \
                MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)"
TOP_BASE_ENV := $(STAGE_ENV) LEVEL=vellum_mde LEVEL_DIR=$(TOP) SDC_FILE=constraints/vellum_mde.sdc \
                ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SCAN_CHAINS="clk {16 17 18} ring_clk 19" \
                ASYNC_INPUTS="rst_n ring_rst_n"

# The block is floorplanned, placed, clocked and routed on the slice's
# global-route views while the slice routes. Its repair stage, finish and
# checks read the final views.
TOP_EARLY_ENV := $(TOP_BASE_ENV) MACRO_LEFS="$(SLICE_EARLY)/mde_slice.lef" \
                 MACRO_LIBS="$(SLICE_EARLY)/mde_slice_CORNER.lib"
TOP_ENV       := $(TOP_BASE_ENV) MACRO_LEFS="$(SLICE_VIEWS)/mde_slice.lef" \
                 MACRO_LIBS="$(SLICE_VIEWS)/mde_slice_CORNER.lib"

# A stage reruns when the content of its committed inputs changes, not their
# dates, which every checkout resets. Each stage depends on a stamp holding
# the checksums of its inputs, rewritten only when one of them changes.
STAMPS       := $(BUILD)/stamps
stamp         = $(eval STAMP_INPUTS_$(1) := $(2))$(STAMPS)/$(1).sha

$(STAMPS)/%.sha: FORCE
	mkdir -p $(STAMPS)
	sha256sum $(STAMP_INPUTS_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# An OpenROAD stage: script, log name, level environment, thread count. A
# constraint that matches nothing stops the stage too. Each stage's wall time
# is appended to stage_times.txt in the build folder.
STAGE_TIMES := $(BUILD)/stage_times.txt
stage_name   = $(patsubst $(BUILD)/%.log,%,$(1))

define run_stage
	mkdir -p $(dir $(2))
	start=$$(date +%s); $(3) openroad -exit -no_init -threads $(4) $(1) 2>&1 | tee $(2); \
	    echo "$(call stage_name,$(2)) $(4) $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	! grep -E '^\[(ERROR|CRITICAL)|^\[WARNING STA-[0-9]+\] .*not found' $(2)
endef

.PHONY: all help
all: slice-groute top-groute

help:
	@echo "slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-groute"
	@echo "slice-congestion slice-route slice-eco slice-final slice-gds slice-views slice-signoff"
	@echo "top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-final top-gds"
	@echo "views check-floorplan early ci-flow check-targets flat-timing scan-sim reset-sim final-checks power-sources"
	@echo "model-check cases schedule bench function ci signoff clean-flow"

# ==============================================================================
# Slice
# ==============================================================================

SLICE_FILES := $(call design_field,$(SLICE_DESIGN),files)

$(SLICE)/1_synth.v: $(call stamp,slice-synth,$(SLICE_DESIGN) $(SLICE_FILES) flow/mde_slice/config.mk)
	test -n "$(SLICE_FILES)" || { echo "$(SLICE_DESIGN) lists no files"; exit 1; }
	rm -rf $(SLICE)/orfs && mkdir -p $(SLICE)
	start=$$(date +%s); $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/mde_slice/config.mk PROJECT_DIR=$(CURDIR) \
	    WORK_HOME=$(abspath $(SLICE))/orfs NUM_CORES=4 \
	    VERILOG_FILES="$(abspath $(SLICE_FILES))" \
	    VERILOG_INCLUDE_DIRS="$(abspath $(call design_field,$(SLICE_DESIGN),inc))" \
	    VERILOG_DEFINES="$(addprefix -D,$(call design_field,$(SLICE_DESIGN),defines))" \
	    ASAP7_USE_VT="$(SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE)" synth 2>&1 | tee $(SLICE)/1_synth.log; \
	    echo "mde_slice/1_synth 4 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	cp $(SLICE)/orfs/results/asap7/mde_slice/base/1_2_yosys.v $@
	cp $(SLICE)/orfs/reports/asap7/mde_slice/base/synth_stat.txt $(SLICE)/1_synth_stat.txt

$(SLICE)/2_1_floorplan.odb: $(SLICE)/1_synth.v $(call stamp,slice-floorplan,flow/mde_slice/floorplan.tcl flow/scripts/load.tcl)
	$(call run_stage,flow/mde_slice/floorplan.tcl,$(SLICE)/2_1_floorplan.log,$(SLICE_ENV) NETLIST=$<,$(SLICE_THREADS))

$(SLICE)/2_3_pdn.odb: $(SLICE)/2_1_floorplan.odb $(call stamp,slice-pdn,flow/mde_slice/pdn.tcl)
	$(call run_stage,flow/mde_slice/pdn.tcl,$(SLICE)/2_3_pdn.log,$(SLICE_ENV),$(SLICE_THREADS))

$(SLICE)/3_1_scan.odb: $(SLICE)/2_3_pdn.odb $(call stamp,slice-scan,flow/scripts/scan.tcl)
	$(call run_stage,flow/scripts/scan.tcl,$(SLICE)/3_1_scan.log,$(SLICE_ENV),$(SLICE_THREADS))

$(SLICE)/3_3_place.odb: $(SLICE)/3_1_scan.odb \
                         $(call stamp,slice-place,flow/scripts/place.tcl flow/mde_slice/pre_place.tcl flow/scripts/route_reserves.tcl flow/scripts/stitch.tcl flow/scripts/fence_ports.tcl constraints/mde_slice.sdc)
	$(call run_stage,flow/scripts/place.tcl,$(SLICE)/3_3_place.log,$(SLICE_ENV) DENSITY=0.55,$(SLICE_THREADS))

# Global routing starts from the tree and repairs on the routed parasitics.
$(SLICE)/5_1_groute.odb: $(SLICE)/4_1_cts.odb $(call stamp,slice-groute,flow/scripts/groute.tcl flow/scripts/route_reserves.tcl flow/scripts/figures.tcl)
	$(call run_corner_stage,flow/scripts/groute.tcl,$(SLICE)/5_1_groute.log,$(SLICE_ENV) GROUTE_SOURCE=4_1_cts GROUTE_HOLD_MARGIN=15 CORNERS="WC BC",$(SLICE_THREADS))
	sed -n '/Final congestion report/,/^Total/p' $(SLICE)/5_1_groute.log > $(SLICE)/5_1_congestion.txt

# Slice views: an abstract and one timing view a corner, each corner in a
# session of its own. The routed slice gives the hand-off views. The slice
# after its global route gives early ones, on which the block starts while
# the slice routes. Their mean register latency is within 10 ps of the final
# view's, where the tree stage's was 22 ps short (Slice Back End of the
# Frozen RTL, section 16). The abstract is the same LEF at both stages.
define slice_views
$(1)/mde_slice.lef: $(SLICE)/$(2).odb $(call stamp,slice-abstract,flow/scripts/abstract.tcl)
	$$(call run_stage,flow/scripts/abstract.tcl,$(1)/lef.log,$$(SLICE_ENV) VIEWS=$(1) VIEW_SOURCE=$(2),$$(SLICE_THREADS))

$(1)/mde_slice_%.lib: $(SLICE)/$(2).odb $(call stamp,slice-timing-model,flow/scripts/timing_model.tcl constraints/mde_slice.sdc)
	$$(call run_stage,flow/scripts/timing_model.tcl,$(1)/$$*.log,$$(SLICE_ENV) CORNERS=$$* VIEWS=$(1) BLOCK_VIEW=1 VIEW_SOURCE=$(2),$$(SLICE_THREADS))
endef

$(eval $(call slice_views,$(SLICE_EARLY),5_1_groute))
$(eval $(call slice_views,$(SLICE_VIEWS),6_final))

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-groute slice-views slice-early-views
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_1_floorplan.odb
slice-pdn:       $(SLICE)/2_3_pdn.odb
slice-scan:      $(SLICE)/3_1_scan.odb
slice-place:     $(SLICE)/3_3_place.odb
slice-groute:    $(SLICE)/5_1_groute.odb
slice-views:     $(SLICE_VIEWS)/mde_slice.lef $(SLICE_VIEWS)/mde_slice_WC.lib $(SLICE_VIEWS)/mde_slice_BC.lib \
                 $(SLICE_VIEWS)/mde_slice_TC.lib
slice-early-views: $(SLICE_EARLY)/mde_slice.lef $(SLICE_EARLY)/mde_slice_WC.lib $(SLICE_EARLY)/mde_slice_BC.lib

# ==============================================================================
# Block
# ==============================================================================

# Synthesis keeps the slice as a black box of its RTL ports, so the block
# netlist needs no slice views. The floorplan reads the slice abstract.
TOP_FILES := $(call design_field,$(TOP_DESIGN),files)
TOP_YOSYS := $(abspath $(TOP))/orfs/results/asap7/vellum_mde/base/1_2_yosys.v

$(TOP)/1_synth.v: $(call stamp,top-synth,$(TOP_DESIGN) $(TOP_FILES) flow/vellum_mde/config.mk)
	test -n "$(TOP_FILES)" || { echo "$(TOP_DESIGN) lists no files"; exit 1; }
	rm -rf $(TOP)/orfs && mkdir -p $(TOP)
	start=$$(date +%s); $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/vellum_mde/config.mk PROJECT_DIR=$(CURDIR) \
	    WORK_HOME=$(abspath $(TOP))/orfs NUM_CORES=4 \
	    VERILOG_FILES="$(abspath $(TOP_FILES))" \
	    VERILOG_INCLUDE_DIRS="$(abspath $(call design_field,$(TOP_DESIGN),inc))" \
	    VERILOG_DEFINES="$(addprefix -D,$(call design_field,$(TOP_DESIGN),defines))" \
	    ASAP7_USE_VT="$(SYNTH_VT)" DONT_USE_CELLS="$(DONT_USE)" $(TOP_YOSYS) 2>&1 | tee $(TOP)/1_synth.log; \
	    echo "vellum_mde/1_synth 4 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	cp $(TOP_YOSYS) $@
	cp $(TOP)/orfs/reports/asap7/vellum_mde/base/synth_stat.txt $(TOP)/1_synth_stat.txt

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(call stamp,top-floorplan,flow/vellum_mde/floorplan.tcl flow/scripts/load.tcl) \
                          $(SLICE_EARLY)/mde_slice.lef $(SLICE_EARLY)/mde_slice_WC.lib
	$(call run_stage,flow/vellum_mde/floorplan.tcl,$(TOP)/2_1_floorplan.log,$(TOP_EARLY_ENV) NETLIST=$<,$(TOP_THREADS))

$(TOP)/2_3_pdn.odb: $(TOP)/2_1_floorplan.odb $(call stamp,top-pdn,flow/vellum_mde/pdn.tcl)
	$(call run_stage,flow/vellum_mde/pdn.tcl,$(TOP)/2_3_pdn.log,$(TOP_EARLY_ENV),$(TOP_THREADS))

$(TOP)/3_1_scan.odb: $(TOP)/2_3_pdn.odb $(call stamp,top-scan,flow/scripts/scan.tcl)
	$(call run_stage,flow/scripts/scan.tcl,$(TOP)/3_1_scan.log,$(TOP_EARLY_ENV),$(TOP_THREADS))

# The block's cells fill 12% of the spine and channel. At a target density
# of 0.5 the placer packed them around the centre, where slice pins, the ring
# station and the archive fences meet, at about three times the slice's pin
# density, and detailed routing jammed there. A target of 0.3 spreads them.
$(TOP)/3_3_place.odb: $(TOP)/3_1_scan.odb \
                       $(call stamp,top-place,flow/scripts/place.tcl flow/vellum_mde/pre_place.tcl flow/scripts/stitch.tcl flow/scripts/fence_ports.tcl constraints/vellum_mde.sdc)
	$(call run_stage,flow/scripts/place.tcl,$(TOP)/3_3_place.log,$(TOP_EARLY_ENV) DENSITY=0.30,$(TOP_THREADS))

# The block's global-route hold repair aims 5 ps inside the limit, not the
# slice's 15. Before that repair the block holds +4.8 ps at SS and +2.3 ps at
# FF, and the 15 ps margin gave 1,885 buffers at the archive stage fences,
# where 69 of the detailed route's last 114 violations lay. The block's
# repair stage on the final slice views repairs what extraction shows.
$(TOP)/5_1_groute.odb: $(TOP)/4_1_cts.odb $(call stamp,top-groute,flow/scripts/groute.tcl flow/scripts/route_reserves.tcl flow/scripts/figures.tcl flow/vellum_mde/post_groute.tcl \
                                                 flow/vellum_mde/pre_groute.tcl flow/vellum_mde/scan_budgets.tcl flow/vellum_mde/clock_balance.tcl)
	$(call run_corner_stage,flow/scripts/groute.tcl,$(TOP)/5_1_groute.log,$(TOP_EARLY_ENV) GROUTE_SOURCE=4_1_cts GROUTE_HOLD_MARGIN=5 CORNERS="WC BC",$(TOP_THREADS))
	sed -n '/Final congestion report/,/^Total/p' $(TOP)/5_1_groute.log > $(TOP)/5_1_congestion.txt

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-groute
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn:       $(TOP)/2_3_pdn.odb
top-scan:      $(TOP)/3_1_scan.odb
top-place:     $(TOP)/3_3_place.odb
top-groute:    $(TOP)/5_1_groute.odb

# ==============================================================================
# Later stages
# ==============================================================================

# Clock tree and later stages repair with both corners loaded. The kit's FF
# view of SIMPLE RVT splits some arcs unlike its SS view, which OpenSTA
# reports as STA-1111 ("not found") for each such cell. Those lines alone
# pass the stage check here.
define run_corner_stage
	mkdir -p $(dir $(2))
	start=$$(date +%s); $(3) openroad -exit -no_init -threads $(4) $(1) 2>&1 | tee $(2); \
	    echo "$(call stage_name,$(2)) $(4) $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	! grep -E '^\[(ERROR|CRITICAL)|^\[WARNING STA-[0-9]+\] .*not found' $(2) | grep -v '^\[WARNING STA-1111\]'
endef

$(SLICE)/4_1_cts.odb: $(SLICE)/3_3_place.odb $(call stamp,slice-cts,flow/scripts/cts.tcl flow/scripts/clock_repeaters.tcl flow/scripts/figures.tcl constraints/mde_slice.sdc)
	$(call run_corner_stage,flow/scripts/cts.tcl,$(SLICE)/4_1_cts.log,$(SLICE_ENV) CORNERS="WC BC",$(SLICE_THREADS))

# The slice's repair stage runs in the detailed route's session, so that the
# router keeps its routes and routes again only the nets that the repair
# changes. Both databases are kept if the repair fails.
$(SLICE)/5_2_route.odb $(SLICE)/5_3_eco.odb &: $(SLICE)/5_1_groute.odb \
        $(call stamp,slice-route,flow/scripts/route.tcl flow/scripts/eco.tcl flow/scripts/route_reserves.tcl flow/scripts/figures.tcl)
	$(call run_corner_stage,flow/scripts/route.tcl,$(SLICE)/5_2_route.log,$(SLICE_ENV) CORNERS="WC BC" ROUTE_THREADS=$(SLICE_THREADS) ROUTE_ECO=1,$(SLICE_THREADS))

.PRECIOUS: $(SLICE)/5_2_route.odb $(SLICE)/5_3_eco.odb

# The final stage ends with trims that only swap threshold voltages, so the
# extracted parasitics stay valid. Port registers are trimmed to 40 ps of the
# mean arrival, against sign-off's 44.4 ps (5% of the period), since the
# typical corner is not loaded there.
$(SLICE)/6_final.odb: $(SLICE)/5_3_eco.odb $(call stamp,slice-final,flow/scripts/finish.tcl flow/scripts/vt_trim.tcl flow/scripts/figures.tcl)
	$(call run_corner_stage,flow/scripts/finish.tcl,$(SLICE)/6_final.log,$(SLICE_ENV) CORNERS="WC BC",$(SLICE_THREADS))
	$(call run_corner_stage,flow/scripts/vt_trim.tcl,$(SLICE)/6_2_vt_trim.log,$(SLICE_ENV) CORNERS="WC BC" CLOCK_TRIM_BAR=40,$(SLICE_THREADS))

# The GDS merges the kit's cell layouts into the routed DEF. The SRAMs have no
# layout, so their cells stay empty.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(SLICE)/klayout.lyt --lef-files $(KIT_LEFS) $(SRAM_LEFS) --reference-dir $(SLICE)
	start=$$(date +%s); GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mde_slice -rd in_def=$(SLICE)/6_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(SLICE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/6_gds.log; \
	    echo "mde_slice/6_gds 1 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)

.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-signoff
slice-cts:     $(SLICE)/4_1_cts.odb
slice-route:   $(SLICE)/5_2_route.odb
slice-eco:     $(SLICE)/5_3_eco.odb
slice-final:   $(SLICE)/6_final.odb
slice-gds:     $(SLICE)/6_final.gds

slice-signoff: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
	signoff run signoff/mde_slice.toml -j 4 --out $(BUILD)/signoff/mde_slice

# The block's tree puts its registers one slice latency, as the slice's timing
# view gives it, behind the slice clock pins. From here on both corners' views
# are read.
$(TOP)/4_1_cts.odb: $(TOP)/3_3_place.odb $(SLICE_EARLY)/mde_slice_BC.lib \
                    $(call stamp,top-cts,flow/vellum_mde/cts.tcl flow/vellum_mde/clock_balance.tcl flow/scripts/clock_repeaters.tcl flow/scripts/figures.tcl constraints/vellum_mde.sdc)
	$(call run_corner_stage,flow/vellum_mde/cts.tcl,$(TOP)/4_1_cts.log,$(TOP_EARLY_ENV) CORNERS="WC BC",$(TOP_THREADS))

# The block's repair stage runs in its detailed route's session on the same
# global-route slice views, as the slice's does. The final slice views come in
# at the final stage, whose trims change only threshold voltages (the delay
# chains to the final views' latency, port registers' clocks, setup and
# hold), so that no wire is routed again.
$(TOP)/5_2_route.odb $(TOP)/5_3_eco.odb &: $(TOP)/5_1_groute.odb \
        $(call stamp,top-route,flow/scripts/route.tcl flow/scripts/eco.tcl flow/scripts/route_reserves.tcl flow/scripts/figures.tcl \
                               flow/vellum_mde/post_groute.tcl flow/vellum_mde/pre_eco.tcl flow/vellum_mde/clock_balance.tcl \
                               flow/vellum_mde/scan_budgets.tcl)
	$(call run_corner_stage,flow/scripts/route.tcl,$(TOP)/5_2_route.log,$(TOP_EARLY_ENV) CORNERS="WC BC" ROUTE_THREADS=$(TOP_THREADS) ROUTE_ECO=1 PORT_HOLD_TARGET=$(TOP_PORT_HOLD),$(TOP_THREADS))

.PRECIOUS: $(TOP)/5_2_route.odb $(TOP)/5_3_eco.odb

# Port registers, and the archive stages by the specification's rule, are
# trimmed to 27 ps of the mean arrival, 3 ps inside the 30 ps of that rule.
# Input-port paths keep 12 ps of hold slack in the repair stage and the hold
# trim, because flat timing reads them up to 8 ps worse than this level.
TOP_PORT_HOLD ?= 12
$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb $(SLICE_VIEWS)/mde_slice_WC.lib $(SLICE_VIEWS)/mde_slice_BC.lib \
                    $(call stamp,top-final,flow/scripts/finish.tcl flow/scripts/vt_trim.tcl flow/scripts/figures.tcl \
                                           flow/vellum_mde/pre_trim.tcl flow/vellum_mde/clock_balance.tcl)
	$(call run_corner_stage,flow/scripts/finish.tcl,$(TOP)/6_final.log,$(TOP_ENV) CORNERS="WC BC",$(TOP_THREADS))
	$(call run_corner_stage,flow/scripts/vt_trim.tcl,$(TOP)/6_2_vt_trim.log,$(TOP_ENV) CORNERS="WC BC" CLOCK_TRIM_BAR=27 CLOCK_TRIM_EXTRA='u_arc_*' PORT_HOLD_TARGET=$(TOP_PORT_HOLD),$(TOP_THREADS))

# The block GDS merges the slice layout and the kit's cell layouts into the
# routed DEF. The SRAMs inside the slice have no layout.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --lef-files $(KIT_LEFS) $(SLICE_VIEWS)/mde_slice.lef --reference-dir $(TOP)
	start=$$(date +%s); GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=vellum_mde -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(SLICE)/6_final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(TOP)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/6_gds.log; \
	    echo "vellum_mde/6_gds 1 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)

.PHONY: top-cts top-route top-eco top-final top-gds
top-cts:       $(TOP)/4_1_cts.odb
top-route:     $(TOP)/5_2_route.odb
top-eco:       $(TOP)/5_3_eco.odb
top-final:     $(TOP)/6_final.odb
top-gds:       $(TOP)/6_final.gds

# ==============================================================================
# Hand-off views
# ==============================================================================

# From the final databases of both levels: the block GDS with the slices
# merged, the slice abstract, Liberty of each level at SS, TT and FF (one
# session a corner, without the driving cell), netlists with and without
# physical cells, SPEF at each corner and the resolved SDC of each mode. The
# hand-off folder names every file by its corner or mode and lists the
# databases it came from.
HANDOFF := $(BUILD)/views
CORNER_NAMES := WC:ss TC:tt BC:ff

$(TOP)/views/vellum_mde_%.lib: $(TOP)/6_final.odb $(SLICE_VIEWS)/mde_slice_%.lib \
                               $(call stamp,top-timing-model,flow/scripts/timing_model.tcl constraints/vellum_mde.sdc)
	$(call run_stage,flow/scripts/timing_model.tcl,$(TOP)/views/$*.log,$(TOP_ENV) CORNERS=$* VIEWS=$(TOP)/views BLOCK_VIEW=1 VIEW_SOURCE=6_final,$(TOP_THREADS))

$(HANDOFF)/mde_slice_%.sdc: $(SLICE)/6_final.odb flow/scripts/write_sdc.tcl constraints/mde_slice.sdc
	$(call run_stage,flow/scripts/write_sdc.tcl,$(HANDOFF)/mde_slice_$*_sdc.log,$(SLICE_ENV) SIGNOFF_MODE=$* SDC_OUT=$@,$(SLICE_THREADS))

$(HANDOFF)/vellum_mde_%.sdc: $(TOP)/6_final.odb flow/scripts/write_sdc.tcl constraints/vellum_mde.sdc
	$(call run_stage,flow/scripts/write_sdc.tcl,$(HANDOFF)/vellum_mde_$*_sdc.log,$(TOP_ENV) SIGNOFF_MODE=$* SDC_OUT=$@,$(TOP_THREADS))

.PHONY: views
views: $(TOP)/6_final.gds $(SLICE_VIEWS)/mde_slice.lef \
       $(foreach corner,WC TC BC,$(SLICE_VIEWS)/mde_slice_$(corner).lib $(TOP)/views/vellum_mde_$(corner).lib) \
       $(foreach mode,func shift,$(HANDOFF)/mde_slice_$(mode).sdc $(HANDOFF)/vellum_mde_$(mode).sdc)
	mkdir -p $(HANDOFF)
	cp $(TOP)/6_final.gds $(HANDOFF)/vellum_mde.gds
	cp $(SLICE_VIEWS)/mde_slice.lef $(HANDOFF)/mde_slice.lef
	for level in mde_slice vellum_mde; do \
	    dir=$(BUILD)/$$level; \
	    cp $$dir/6_final.v $(HANDOFF)/$$level.v; \
	    cp $$dir/6_final_physical.v $(HANDOFF)/$${level}_physical.v; \
	    for pair in $(CORNER_NAMES); do \
	        corner=$${pair%:*}; name=$${pair#*:}; \
	        lib=$(SLICE_VIEWS)/mde_slice_$$corner.lib; \
	        [ $$level = vellum_mde ] && lib=$(TOP)/views/vellum_mde_$$corner.lib; \
	        cp $$lib $(HANDOFF)/$${level}_$$name.lib; \
	        cp $$dir/6_final_$$corner.spef $(HANDOFF)/$${level}_$$name.spef; \
	    done; \
	done
	cd $(HANDOFF) && { \
	    echo "Hand-off views of the final databases $(abspath $(SLICE))/6_final.odb and $(abspath $(TOP))/6_final.odb"; \
	    echo "at commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) diff --quiet HEAD || echo ' with local changes')"; \
	    sha256sum $$(ls | grep -v -e '^MANIFEST$$' -e '_sdc.log$$'); \
	} > MANIFEST
	cat $(HANDOFF)/MANIFEST

# ==============================================================================
# Checks
# ==============================================================================

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top early early-slice early-top ci-flow
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/3_3_place.odb
	$(SLICE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/check_floorplan.log

check-floorplan-top: $(TOP)/3_3_place.odb
	$(TOP_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

early: early-slice early-top

early-slice: $(SLICE)/3_3_place.odb
	signoff run signoff/mde_slice.toml --early $<

early-top: $(TOP)/1_synth.v
	signoff run signoff/vellum_mde.toml --early $<

ci-flow: slice-place check-floorplan-slice early-slice early-top

# Targets that sign-off does not measure, on the final databases of both
# levels. The block's runs read the slice's figures, so the slice goes first.
# Every run is made, and any failure fails the target.
TARGETS          ?= $(BUILD)/target_checks
TARGETS_SLICE_DB ?= $(SLICE)/6_final.odb
TARGETS_TOP_DB   ?= $(TOP)/6_final.odb

.PHONY: check-targets
check-targets:
	mkdir -p $(TARGETS)
	rm -f $(TARGETS)/*.figures $(TARGETS)/*.ir $(TARGETS)/*.log
	start=$$(date +%s); failed=0; \
	$(SLICE_ENV) CORNERS="WC BC" TARGET_DB=$(TARGETS_SLICE_DB) TARGETS_DIR=$(TARGETS) \
	    $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(TARGETS)/mde_slice_targets.log || failed=1; \
	$(SLICE_ENV) CORNERS=TC TARGET_DB=$(TARGETS_SLICE_DB) TARGETS_DIR=$(TARGETS) \
	    $(OPENROAD) scripts/check_ir.tcl 2>&1 | tee $(TARGETS)/mde_slice_ir.log || failed=1; \
	$(TOP_ENV) CORNERS="WC BC" TARGET_DB=$(TARGETS_TOP_DB) TARGETS_DIR=$(TARGETS) \
	    $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(TARGETS)/vellum_mde_targets.log || failed=1; \
	$(TOP_ENV) CORNERS=TC TARGET_DB=$(TARGETS_TOP_DB) TARGETS_DIR=$(TARGETS) \
	    $(OPENROAD) scripts/check_ir.tcl 2>&1 | tee $(TARGETS)/vellum_mde_ir.log || failed=1; \
	grep -h '^FAIL\|^Error' $(TARGETS)/*.log || true; \
	echo "checks/targets 4 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	exit $$failed

# Congestion heat map of the slice's global route from its tree. The router
# fills the heat map only in a session with the GUI, offscreen here.
$(SLICE)/congestion.png: $(SLICE)/4_1_cts.odb $(call stamp,slice-congestion,flow/scripts/congestion.tcl flow/scripts/route_reserves.tcl)
	$(SLICE_ENV) CONGESTION_SOURCE=4_1_cts openroad -gui -no_init -threads 4 flow/scripts/congestion.tcl \
	    2>&1 | tee $(SLICE)/congestion.log

.PHONY: slice-congestion
slice-congestion: $(SLICE)/congestion.png

# Layout pictures of the final databases, for the run records
$(SLICE)/6_final.png: $(SLICE)/6_final.odb flow/scripts/picture.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/picture.tcl 2>&1 | tee $(SLICE)/picture.log

$(TOP)/6_final.png: $(TOP)/6_final.odb flow/scripts/picture.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/picture.tcl 2>&1 | tee $(TOP)/picture.log

.PHONY: slice-picture top-picture
slice-picture: $(SLICE)/6_final.png
top-picture:   $(TOP)/6_final.png

# Flat timing of the block with the four slices at each corner and mode, one
# single-threaded session each, side by side, from both levels' final
# netlists and SPEF. Each first writes the block SDC as the block's own
# session resolves it, so that the flat session counts the block's port
# delays from the block's registers.
FLAT         ?= $(BUILD)/flat_timing
FLAT_RUNS    := WC.func WC.shift BC.func BC.shift

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT)
	start=$$(date +%s); for run in $(FLAT_RUNS); do \
	    corner=$${run%.*}; mode=$${run#*.}; \
	    rm -f $(FLAT)/$$run.sdc $(FLAT)/$$run.log; \
	    ( $(TOP_ENV) CORNERS=$$corner SIGNOFF_MODE=$$mode DB=$(TOP)/6_final.odb \
	        SPEF=$(TOP)/6_final_$$corner.spef OUT=$(FLAT)/$$run.sdc \
	        openroad -exit -no_init -threads 1 scripts/block_reference.tcl > $(FLAT)/$$run.reference.log 2>&1 && \
	      CORNER=$$corner SIGNOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	        TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final_$$corner.spef \
	        SLICE_NETLIST=$(SLICE)/6_final.v SLICE_SPEF=$(SLICE)/6_final_$$corner.spef \
	        BLOCK_SDC=$(FLAT)/$$run.sdc REPORT=$(FLAT)/$$run.rpt \
	        sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$$run.log 2>&1 ) & \
	done; \
	wait; \
	failed=0; \
	for run in $(FLAT_RUNS); do \
	    grep -E '^block_reference' $(FLAT)/$$run.reference.log | tail -3; \
	    grep -sE '^(FAIL|flat_timing)' $(FLAT)/$$run.log | tail -20; \
	    grep -sq "^flat_timing: .* passed" $(FLAT)/$$run.log || { echo "flat-timing: $$run failed"; failed=1; }; \
	done; \
	echo "checks/flat_timing 4 $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	exit $$failed

# Chain reports and netlists from each level's database, then a shift through
# every chain of each netlist. The placed databases are the default, and
# make signoff passes the final ones.
SCAN          ?= $(BUILD)/scan
SCAN_SLICE_DB ?= $(SLICE)/3_3_place.odb
SCAN_TOP_DB   ?= $(TOP)/3_3_place.odb
SCAN_MODELS   := --model tb/models/fakeram_256x128.v --model tb/models/fakeram_256x64.v
SCAN_SIM      := $(PYTHON) scripts/scan_shift_sim.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM $(SCAN_MODELS)

.PHONY: scan-sim
scan-sim:
	mkdir -p $(SCAN)/mde_slice $(SCAN)/vellum_mde
	$(SLICE_ENV) CHAIN_DB=$(SCAN_SLICE_DB) CHAIN_DIR=$(SCAN)/mde_slice STITCH_LIST=$(SLICE)/scan_chains.txt \
	    $(OPENROAD) scripts/scan_chains.tcl 2>&1 | tee $(SCAN)/mde_slice/chains.log
	$(TOP_ENV) CHAIN_DB=$(SCAN_TOP_DB) CHAIN_DIR=$(SCAN)/vellum_mde STITCH_LIST=$(TOP)/scan_chains.txt \
	    SLICE_CHAINS=$(SCAN)/mde_slice/chains.txt $(OPENROAD) scripts/scan_chains.tcl 2>&1 | tee $(SCAN)/vellum_mde/chains.log
	$(SCAN_SIM) --top mde_slice --netlist $(SCAN)/mde_slice/mde_slice.v --chains $(SLICE)/scan_chains.txt \
	    --out $(SCAN)/mde_slice/sim 2>&1 | tee $(SCAN)/mde_slice/sim.log
	$(SCAN_SIM) --top vellum_mde --netlist $(SCAN)/vellum_mde/vellum_mde.v --netlist $(SCAN)/mde_slice/mde_slice.v \
	    --chains $(TOP)/scan_chains.txt --slice-chains $(SLICE)/scan_chains.txt \
	    --out $(SCAN)/vellum_mde/sim 2>&1 | tee $(SCAN)/vellum_mde/sim.log

# ==============================================================================
# Sign-off
# ==============================================================================

# Feed points of the [power] sources of both levels, from the block grid: the
# bumps on its M9 straps, and its stacks on the slice pins. Both files are
# committed, so rerun the target after a change of either outline or grid.
.PHONY: power-sources
power-sources: $(TOP)/2_3_pdn.odb
	SOURCES_DB=$< BLOCK_SOURCES=signoff/vellum_mde.sources.toml SLICE_SOURCES=signoff/mde_slice.sources.toml \
	    $(OPENROAD) scripts/power_sources.tcl

# Sign-off of each level on its final databases, with its figures recorded
# in runs/signoff.csv. The verdict line is kept beside the run's folder, and
# a verdict other than SIGNOFF PASS fails make signoff at its end.
SIGNOFF_OUT := $(BUILD)/signoff

# The slice's sign-off runs beside the block's final stage and the project's
# own checks, on 10 jobs. The block's sign-off runs alone at the end on 14,
# since most of it is drc over some 400 windows, one job each.
SLICE_SIGNOFF_JOBS ?= 10
TOP_SIGNOFF_JOBS   ?= 14

$(SIGNOFF_OUT)/mde_slice.verdict: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); signoff run signoff/mde_slice.toml -j $(SLICE_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/mde_slice \
	    2>&1 | tee $(SIGNOFF_OUT)/mde_slice.log || true; \
	    echo "signoff/mde_slice $(SLICE_SIGNOFF_JOBS) $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	grep -E '^SIGNOFF ' $(SIGNOFF_OUT)/mde_slice.log | tail -1 > $@

$(SIGNOFF_OUT)/vellum_mde.verdict: $(TOP)/6_final.odb $(TOP)/6_final.gds $(SLICE_VIEWS)/mde_slice_TC.lib \
                                   $(SIGNOFF_OUT)/mde_slice.verdict
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); signoff run signoff/vellum_mde.toml -j $(TOP_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/vellum_mde \
	    2>&1 | tee $(SIGNOFF_OUT)/vellum_mde.log || true; \
	    echo "signoff/vellum_mde $(TOP_SIGNOFF_JOBS) $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES)
	grep -E '^SIGNOFF ' $(SIGNOFF_OUT)/vellum_mde.log | tail -1 > $@

# The project's own checks on the final databases of both levels, one after
# another on 4 threads each
.PHONY: final-checks
final-checks: $(SLICE)/6_final.odb $(TOP)/6_final.odb $(SLICE_VIEWS)/mde_slice_TC.lib
	failed=0; \
	$(MAKE) --no-print-directory flat-timing || failed=1; \
	$(MAKE) --no-print-directory check-targets || failed=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SLICE_DB=$(SLICE)/6_final.odb SCAN_TOP_DB=$(TOP)/6_final.odb || failed=1; \
	exit $$failed

# Both levels from their sources to GDS, the sign-off of each, and the
# project's own checks on the final databases. The slice and the block run
# side by side: the block is placed, clocked and routed on the slice's
# global-route views while the slice routes, and takes the final views at its
# final stage. The slice's sign-off, the hand-off views and the own checks
# run while the block finishes, and the block's sign-off, which reads the
# slice's, runs last. Every step runs, and any failure fails the target.
.PHONY: signoff
signoff:
	failed=0; \
	$(MAKE) -j 5 -k $(SIGNOFF_OUT)/mde_slice.verdict views final-checks reset-sim || failed=1; \
	$(MAKE) $(SIGNOFF_OUT)/vellum_mde.verdict || failed=1; \
	for level in mde_slice vellum_mde; do \
	    echo "$$level: $$(cat $(SIGNOFF_OUT)/$$level.verdict 2>/dev/null || echo 'no verdict')"; \
	    grep -qx 'SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.verdict 2>/dev/null || failed=1; \
	done; \
	exit $$failed

# ==============================================================================
# Simulation and models
# ==============================================================================

.PHONY: model-check cases schedule bench function ci
model-check:
	$(PYTHON) model/check_model.py

# The committed vectors must equal what the model writes now.
cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases

schedule:
	$(PYTHON) model/schedule_sim.py

# Four-state reset check in Icarus from an all-X start, one run for each
# reset. The clock gate cell model is read from the kit, and Icarus 12 leaves
# its delayed clock undriven, so version 13 is required. RESET_X_ARGS adds
# plusargs to every run, for example +core_cycles=3 to shorten the core reset.
RESET_SIM    := $(BUILD)/reset_sim
RESET_X_ARGS ?=
ICG_MODEL    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: reset-sim
reset-sim:
	command -v iverilog && command -v vvp || { echo "reset-sim: iverilog or vvp not on PATH"; exit 1; }
	test -n "$(TOP_FILES)" || { echo "$(TOP_DESIGN) lists no files"; exit 1; }
	test -f $(ICG_MODEL) || { echo "reset-sim: $(ICG_MODEL) missing"; exit 1; }
	mkdir -p $(RESET_SIM)
	iverilog -V > $(RESET_SIM)/version.txt 2>&1 || true
	grep -Eq 'version (1[3-9]|[2-9][0-9])\.' $(RESET_SIM)/version.txt \
	    || { echo "reset-sim: Icarus Verilog 13 or later needed, see tb/README.rst"; exit 1; }
	iverilog -g2005 -s reset_x_tb $(addprefix -I,$(call design_field,$(TOP_DESIGN),inc)) -o $(RESET_SIM)/reset_x.vvp \
	    tb/reset_x_tb.v $(TOP_FILES) tb/models/*.v $(ICG_MODEL) > $(RESET_SIM)/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(RESET_SIM)/compile.log; exit 1; }
	failed=0; \
	for mode in both core ring; do \
	    vvp -n $(RESET_SIM)/reset_x.vvp +reset=$$mode $(RESET_X_ARGS) > $(RESET_SIM)/$$mode.log 2>&1 \
	        && grep -q '^RESET-X PASS' $(RESET_SIM)/$$mode.log || failed=1; \
	    grep -E '^(ERROR|RESET-X)' $(RESET_SIM)/$$mode.log || echo "RESET-X FAIL reset=$$mode: no verdict"; \
	done; \
	exit $$failed

bench:
	signoff run signoff/vellum_mde.toml --only bench -j 4 --out $(BUILD)/signoff/bench

# The slice's coverage is judged under its own configuration, so it is a
# second run. Both runs are made, and either failure fails the target.
function:
	failed=0; \
	signoff run signoff/vellum_mde.toml --only lock,design,bench,mutants,coverage -j 4 \
	    --out $(BUILD)/signoff/function || failed=1; \
	signoff run signoff/mde_slice.toml --only coverage -j 4 --out $(BUILD)/signoff/function_slice || failed=1; \
	exit $$failed

ci: model-check cases schedule function ci-flow

# ==============================================================================
# Housekeeping
# ==============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(SLICE) $(TOP)
