# Ortolan-MDS build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 4
BUILD := build
PYTHON ?= python3
OPENROAD_PYTHON ?= openroad -python -exit -no_splash

.SECONDEXPANSION:
.SECONDARY:

.PHONY: all slice top
.PHONY: synth-mds_slice floorplan-mds_slice place-mds_slice route-check-mds_slice abstract-mds_slice
.PHONY: synth-mds_top floorplan-mds_top place-mds_top route-check-mds_top
.PHONY: check-floorplan-mds_slice check-floorplan-mds_top clean-mds_slice clean-mds_top

all: slice top
slice: place-mds_slice route-check-mds_slice abstract-mds_slice check-floorplan-mds_slice
top: place-mds_top route-check-mds_top check-floorplan-mds_top

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram7_64x256 fakeram7_64x21 fakeram7_64x28
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),SS))
LIBS_ss := $(SLOW_LIBS)
LIBS_tt := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),TT))
LIBS_ff := $(foreach vt,LVT RVT SLVT,$(call corner_libs,$(vt),FF))

# Cells kept out: the platform's weak cells and the full adder, whose sum output is the slowest
# XOR3 of the kit; flops without a scan twin; and scan cells until the swap
WEAK_CELLS := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*
FLOPS_WITHOUT_SCAN := DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(WEAK_CELLS) $(FLOPS_WITHOUT_SCAN) SDF*
FLOW_DONT_USE := $(WEAK_CELLS) $(FLOPS_WITHOUT_SCAN)

# Sources
SLICE_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/gf_pkg.sv) \
             $(filter-out rtl/slice/gf_pkg.sv,$(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(wildcard rtl/top/*.sv)

PYTHON_EXE ?= python3
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS SYNTH_DONT_USE FLOW_DONT_USE THREADS

# Level settings, by the level's name. Make 4.4.1 crashes on pattern-specific variables
# that the prerequisites of these chained rules expand, so they are plain variables.
RTL_FILES_mds_slice = $(SLICE_RTL)
RTL_FILES_mds_top = $(TOP_RTL)
BLOCK_LEFS_mds_top = $(BUILD)/mds_slice/mds_slice.lef
BLOCK_LIBS_mds_top = $(BUILD)/mds_slice/mds_slice_ss.lib
FAST_BLOCK_LIBS_mds_top = $(BUILD)/mds_slice/mds_slice_ff.lib
# The top builds its clock trunk at the tree stage and balances its taps there and at the routing
# stage (flow/clock_trunk.tcl, flow/clock_taps.tcl); the slice's stages don't read them
CLOCK_TRUNK_mds_top = flow/clock_trunk.tcl flow/clock_taps.tcl
CLOCK_TAPS_mds_top = flow/clock_taps.tcl
BLOCK_CHAINS_mds_top = $(BUILD)/mds_slice/scan_chains.txt

# Settings by stage: a stage reads its own file and those of the stages before it, and only these
# count for its freshness, so that a changed setting restarts the flow at its own stage
SETTINGS_synth = flow/settings/%/synth.tcl
SETTINGS_floorplan = $(SETTINGS_synth) flow/settings/%/floorplan.tcl
SETTINGS_grid = $(SETTINGS_floorplan) flow/settings/%/grid.tcl
SETTINGS_scan = $(SETTINGS_grid) flow/settings/%/scan.tcl
SETTINGS_place = $(SETTINGS_scan) flow/settings/%/place.tcl
SETTINGS_cts = $(SETTINGS_place) flow/settings/%/cts.tcl
SETTINGS_route = $(SETTINGS_cts) flow/settings/%/route.tcl
SETTINGS_final = $(SETTINGS_route) flow/settings/%/final.tcl
level_settings = $(filter flow/settings/$(1)/%,$^)

level_env = LEVEL=$(1) BUILD_DIR=$(BUILD) LEVEL_DIR=$(BUILD)/$(1) SETTINGS="$(level_settings)" \
            SDC_FILE=constraints/$(1)_func.sdc RTL_FILES="$(RTL_FILES_$(1))" \
            BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))"

# Stage freshness: a stage is redone when the content of its inputs or the settings below change,
# not for a new date alone, because a checkout dates every source anew. The sums of the inputs are
# kept beside the output and written only once the stage has passed. The sums leave out the paths,
# so that a build folder can be moved.
.PHONY: FORCE
FLOW_SETTINGS = $(SYNTH_TOOL) $(ROUTER_TOOL) $(SYNTH_DONT_USE) $(FLOW_DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS)
STAGE_COMMON = constraints/%_func.sdc flow/open.tcl flow/gates.tcl FORCE
input_sums = { sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 && echo '$(FLOW_SETTINGS)'; }
when_changed = @if [ -e $@ ] && $(input_sums) | cmp -s - $@.sums; then echo "$@: inputs unchanged"; \
    else echo "$@: building" && rm -f $@.sums && ( $(1) ) && $(input_sums) > $@.sums; fi

stage = $(call when_changed,$(call level_env,$(2)) STAGE_IN=$< STAGE_OUT=$@ $(call ROUTE,$(1),$(BUILD)/$(2)/$(1).log))

# Synthesis
synth-mds_slice: $(BUILD)/mds_slice/1_synth.v
synth-mds_top: $(BUILD)/mds_top/1_synth.v

$(BUILD)/%/1_synth.v: $(SETTINGS_synth) constraints/%_func.sdc tools/synth.tcl $$(RTL_FILES_$$*) $$(BLOCK_LIBS_$$*) FORCE
	$(call when_changed,mkdir -p $(@D) && $(call level_env,$*) $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log && mv $(@D)/synth.v $@)

# Floorplan: outline, macros, pins, taps, grid, scan flops
floorplan-mds_slice: $(BUILD)/mds_slice/2_6_scan.odb
floorplan-mds_top: $(BUILD)/mds_top/2_6_scan.odb

$(BUILD)/%/plan.tcl: $(BUILD)/%/1_synth.v $(SETTINGS_floorplan) flow/outline.py flow/geometry.py $$(BLOCK_LEFS_$$*) FORCE
	$(call when_changed,$(call level_env,$*) $(PYTHON) flow/outline.py)

$(BUILD)/%/pins.txt: $(BUILD)/%/plan.tcl flow/pins.py flow/geometry.py $(SETTINGS_floorplan) FORCE
	$(call when_changed,$(call level_env,$*) $(PYTHON) flow/pins.py)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/plan.tcl flow/floorplan.tcl $$(BLOCK_LEFS_$$*) $(SETTINGS_floorplan) $(STAGE_COMMON)
	$(call stage,floorplan,$*)

$(BUILD)/%/2_2_macros.odb: $(BUILD)/%/2_1_floorplan.odb flow/macros.tcl $(SETTINGS_floorplan) $(STAGE_COMMON)
	$(call stage,macros,$*)

$(BUILD)/%/2_3_pins.odb: $(BUILD)/%/2_2_macros.odb $(BUILD)/%/pins.txt flow/pins.tcl $(SETTINGS_floorplan) $(STAGE_COMMON)
	$(call stage,pins,$*)

$(BUILD)/%/2_4_taps.odb: $(BUILD)/%/2_3_pins.odb flow/taps.tcl $(SETTINGS_floorplan) $(STAGE_COMMON)
	$(call stage,taps,$*)

$(BUILD)/%/2_5_grid.odb: $(BUILD)/%/2_4_taps.odb flow/grid.tcl flow/grid_%.tcl flow/tag_grid.tcl $(SETTINGS_grid) $(STAGE_COMMON)
	$(call stage,grid,$*)

$(BUILD)/%/2_6_scan.odb: $(BUILD)/%/2_5_grid.odb flow/scan.tcl $(SETTINGS_scan) $(STAGE_COMMON)
	$(call stage,scan,$*)

# Global placement
place-mds_slice: $(BUILD)/mds_slice/3_place.odb
place-mds_top: $(BUILD)/mds_top/3_place.odb

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_6_scan.odb flow/place.tcl flow/stitch.tcl $$(BLOCK_CHAINS_$$*) $(SETTINGS_place) $(STAGE_COMMON)
	$(call stage,place,$*)

# The chain list is written by the placement stage
$(BUILD)/%/scan_chains.txt: $(BUILD)/%/3_place.odb ;

# Global route of the placed design, to judge its congestion
route-check-mds_slice: $(BUILD)/mds_slice/3_route_check.rpt
route-check-mds_top: $(BUILD)/mds_top/3_route_check.rpt

$(BUILD)/%/3_route_check.rpt: $(BUILD)/%/3_place.odb flow/route_check.tcl $(SETTINGS_place) $(STAGE_COMMON)
	$(call stage,route_check,$*)

# Clock tree and routing, timed at the slow and fast corners
LEVELS := mds_slice mds_top
.PHONY: $(foreach stage,cts route eco final gds,$(LEVELS:%=$(stage)-%))
$(LEVELS:%=cts-%): cts-%: $(BUILD)/%/4_cts.odb
$(LEVELS:%=route-%): route-%: $(BUILD)/%/5_route.odb
$(LEVELS:%=eco-%): eco-%: $(BUILD)/%/5_2_eco.odb
$(LEVELS:%=final-%): final-%: $(BUILD)/%/6_final.odb
$(LEVELS:%=gds-%): gds-%: $(BUILD)/%/6_final.gds

CORNER_COMMON = constraints/%_func.sdc flow/open_corners.tcl flow/gates.tcl FORCE
corner_stage = $(call when_changed,FAST_LIBS="$(LIBS_ff)" FAST_BLOCK_LIBS="$(FAST_BLOCK_LIBS_$(2))" $(call level_env,$(2)) STAGE_IN=$< STAGE_OUT=$@ \
    $(call ROUTE,$(1),$(BUILD)/$(2)/$(1).log))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl $$(CLOCK_TRUNK_$$*) $$(FAST_BLOCK_LIBS_$$*) $(SETTINGS_cts) $(CORNER_COMMON)
	$(call corner_stage,cts,$*)

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/route.tcl flow/clock_balance.tcl $$(CLOCK_TAPS_$$*) $(SETTINGS_route) $(CORNER_COMMON)
	$(call corner_stage,route,$*)

# Timing repair on the extracted wires, and detailed routing of the nets it touched; a copy where
# the routed design meets setup and hold
$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_route.odb flow/eco.tcl flow/clock_balance.tcl flow/hold_recovery.tcl $(SETTINGS_route) $(CORNER_COMMON)
	$(call corner_stage,eco,$*)

$(BUILD)/%/5_2_eco.spef: $(BUILD)/%/5_2_eco.odb ;

# Fill, and the final database, DEF and netlist
$(BUILD)/%/6_final.odb: $(BUILD)/%/5_2_eco.odb flow/final.tcl $(SETTINGS_final) $(STAGE_COMMON)
	$(call stage,final,$*)

# GDS: the routed DEF with the cells' and blocks' layouts merged. The SRAMs have no layout in the kit.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
BLOCK_GDS_mds_top = $(BUILD)/mds_slice/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/gds.py $$(BLOCK_GDS_$$*) FORCE
	$(call when_changed,$(PYTHON_EXE) flow/gds.py $(BUILD)/$*/6_final.def $@ --top $* --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) --gds $(CELL_GDS) $(BLOCK_GDS_$*) \
	    --allow-empty 'fakeram7_*' 2>&1 | tee $(BUILD)/$*/gds.log)

# Slice views for the top, from the routed slice: abstract, and a timing model for each corner,
# each in a session of its own
abstract-mds_slice: $(BUILD)/mds_slice/mds_slice.lef $(foreach corner,ss tt ff,$(BUILD)/mds_slice/mds_slice_$(corner).lib)

$(BUILD)/mds_slice/mds_slice.lef: $(BUILD)/mds_slice/6_final.odb flow/abstract.tcl $(subst %,mds_slice,$(SETTINGS_final)) FORCE
	$(call stage,abstract,mds_slice)

$(BUILD)/mds_slice/mds_slice_%.lib: $(BUILD)/mds_slice/6_final.odb $(BUILD)/mds_slice/5_2_eco.spef flow/timing_model.tcl \
                                    $(subst %,mds_slice,$(SETTINGS_final)) constraints/mds_slice_func.sdc FORCE
	$(call when_changed,CORNER=$* CORNER_LIBS="$(LIBS_$*)" SPEF_FILE=$(BUILD)/mds_slice/5_2_eco.spef \
	    $(call level_env,mds_slice) STAGE_IN=$< STAGE_OUT=$@ $(call ROUTE,timing_model,$(BUILD)/mds_slice/timing_model_$*.log))


# Bump map: the supply feed points that the sign-off's drop analysis takes, committed as
# signoff/mds_top.sources.toml and compared with this build by the sign-off
.PHONY: bumps
bumps: $(BUILD)/mds_top/sources.toml

$(BUILD)/mds_top/sources.toml: $(BUILD)/mds_top/2_5_grid.odb flow/bumps.py flow/geometry.py $(subst %,mds_top,$(SETTINGS_grid)) FORCE
	$(call when_changed,$(call level_env,mds_top) $(OPENROAD_PYTHON) flow/bumps.py $@)

# Floorplan and scan targets of the placed design
check-floorplan-mds_slice check-floorplan-mds_top: check-floorplan-%: $(BUILD)/%/3_place.odb $(SETTINGS_place)
	$(call level_env,$*) $(OPENROAD_PYTHON) flow/check_floorplan.py

clean-mds_slice clean-mds_top: clean-%:
	rm -rf $(BUILD)/$*

# Equivalence of the placed slice with its RTL, scan shift held off and the scan outputs left out
.PHONY: equiv-mds_slice
equiv-mds_slice: $(BUILD)/mds_slice/equiv.pass

$(BUILD)/mds_slice/equiv.pass: $(BUILD)/mds_slice/3_place.odb tools/equiv.py tools/equiv.yaml $(RTL_FILES_mds_slice) FORCE
	$(call when_changed,$(PROVE) --top mds_slice --netlist $(BUILD)/mds_slice/3_place.v --work $(BUILD)/mds_slice \
	    --stages synth_stages --clock clk_core --hold scan_en=0 --remove scan_out --threads $(THREADS) \
	    --result $@ $(RTL_FILES_mds_slice))

# Own checks of the final layouts, which the sign-off command does not make
.PHONY: checks flat-timing $(LEVELS:%=check-final-%)
checks: flat-timing $(LEVELS:%=check-final-%) check-scan-mds_slice check-scan-mds_top check-isolation check-reset check-upf check-model

# Flat timing of the top with the slices' netlists and parasitics, one corner a session. It reads the
# parasitics that the last sign-off run of each level extracted, so that both see the same wires.
flat-timing: $(BUILD)/flat/ss.pass $(BUILD)/flat/ff.pass
SIGNOFF_CORNER_ss := SS
SIGNOFF_CORNER_ff := FF

$(BUILD)/flat/%.pass: $(BUILD)/mds_top/6_final.odb $(BUILD)/mds_slice/6_final.odb flow/flat_timing.tcl constraints/mds_top_func.sdc
	@mkdir -p $(@D) && rm -f $@
	CORNER=$* CORNER_LIBS="$(LIBS_$*)" TOP_NETLIST=$(BUILD)/mds_top/6_final.v SLICE_NETLIST=$(BUILD)/mds_slice/6_final.v \
	    TOP_SPEF=$(BUILD)/signoff/mds_top/parasitics/$(SIGNOFF_CORNER_$*).spef \
	    SLICE_SPEF=$(BUILD)/signoff/mds_slice/parasitics/$(SIGNOFF_CORNER_$*).spef \
	    SDC_FILE=constraints/mds_top_func.sdc REPORT=$(BUILD)/flat/$*.rpt $(call ROUTE,flat_timing,$(BUILD)/flat/$*.log)
	touch $@

# Power intent read with the final netlist by the router
UPF ?= upf/mds_top.upf
.PHONY: check-upf
check-upf: $(BUILD)/mds_top/6_final.odb
	NETLIST=$(BUILD)/mds_top/6_final.v UPF_FILE=$(UPF) $(call level_env,mds_top) \
	    $(call ROUTE,upf_check,$(BUILD)/mds_top/upf_check.log)

# Floorplan, scan and threshold targets of each final layout
$(LEVELS:%=check-final-%): check-final-%: $(BUILD)/%/6_final.odb $(SETTINGS_final)
	CHECK_DEF=$(BUILD)/$*/6_final.def $(call level_env,$*) $(OPENROAD_PYTHON) flow/check_floorplan.py

# Netlist simulations: scan shift through every chain, isolation and reset in four states
.PHONY: check-scan-mds_slice check-scan-mds_top check-isolation check-reset
NETLIST_CHECK = SIMULATE='$(SIMULATE)' $(PYTHON) tests/netlist/run.py
SLICE_FINAL = $(BUILD)/mds_slice/6_final.v
TOP_FINAL = $(BUILD)/mds_top/6_final.v

check-scan-mds_slice: $(BUILD)/mds_slice/6_final.odb
	$(NETLIST_CHECK) scan --level mds_slice --netlist $(SLICE_FINAL) --chains $(BUILD)/mds_slice/scan_chains.txt

check-scan-mds_top: $(BUILD)/mds_top/6_final.odb $(BUILD)/mds_slice/6_final.odb
	$(NETLIST_CHECK) scan --level mds_top --netlist $(TOP_FINAL) --slice-netlist $(SLICE_FINAL) \
	    --chains $(BUILD)/mds_top/scan_chains.txt

check-isolation: $(BUILD)/mds_top/6_final.odb $(BUILD)/mds_slice/6_final.odb
	$(NETLIST_CHECK) isolation --case both --netlist $(TOP_FINAL) --slice-netlist $(SLICE_FINAL)

check-reset: $(BUILD)/mds_top/6_final.odb $(BUILD)/mds_slice/6_final.odb
	$(NETLIST_CHECK) reset --level mds_slice --netlist $(SLICE_FINAL)
	$(NETLIST_CHECK) reset --level mds_top --netlist $(TOP_FINAL) --slice-netlist $(SLICE_FINAL)

# Slice timing model against the routed slice, one corner a session. The paths default to the
# build and can name a frozen copy of the views.
MODEL_DB ?= $(BUILD)/mds_slice/6_final.odb
MODEL_SPEF ?= $(BUILD)/mds_slice/5_2_eco.spef
MODEL_LIB ?= $(BUILD)/mds_slice/mds_slice_%.lib
MODEL_CHECK_DIR ?= $(BUILD)/model_check
.PHONY: check-model
check-model: $(foreach corner,ss tt ff,$(MODEL_CHECK_DIR)/$(corner).pass)

$(MODEL_CHECK_DIR)/%.pass: $(MODEL_DB) $(MODEL_SPEF) $(MODEL_LIB) flow/model_check.tcl flow/model_check.py \
                           constraints/mds_slice_func.sdc
	@mkdir -p $(@D) && rm -f $@
	CORNER=$* CORNER_LIBS="$(LIBS_$*)" SLICE_DB=$(MODEL_DB) SPEF_FILE=$(MODEL_SPEF) SDC_FILE=constraints/mds_slice_func.sdc \
	    VALUES=$(@D)/$*.values $(call ROUTE,model_check,$(@D)/$*.log)
	$(PYTHON) flow/model_check.py --corner $* --liberty $(subst %,$*,$(MODEL_LIB)) --flat $(@D)/$*.values \
	    --report $(@D)/$*.rpt
	touch $@

# Clock tree by level and sink group, on each level's final layout with the sign-off's extraction
# of the same corner, one corner a session; and the hold buffers of each level by class
CLOCK_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,ss ff,$(BUILD)/$(level)/clock_$(corner).rpt))
SIGNOFF_SPEF_ss := SS
SIGNOFF_SPEF_ff := FF
.PHONY: clock-reports
clock-reports: $(CLOCK_REPORTS) $(LEVELS:%=$(BUILD)/%/hold_classes.rpt)

$(BUILD)/mds_top/clock_%.rpt: $(BUILD)/mds_top/6_final.odb flow/clock_report.tcl constraints/mds_top_func.sdc
	$(call level_env,mds_top) CORNER=$* CORNER_LIBS="$(LIBS_$*)" BLOCK_LIBS=$(BUILD)/mds_slice/mds_slice_$*.lib \
	    SPEF_FILE=$(BUILD)/signoff/mds_top/parasitics/$(SIGNOFF_SPEF_$*).spef STAGE_IN=$< REPORT=$@ \
	    $(call ROUTE,clock_report,$(BUILD)/mds_top/clock_$*.log)

$(BUILD)/mds_slice/clock_%.rpt: $(BUILD)/mds_slice/6_final.odb flow/clock_report.tcl constraints/mds_slice_func.sdc
	$(call level_env,mds_slice) CORNER=$* CORNER_LIBS="$(LIBS_$*)" BLOCK_LIBS= \
	    SPEF_FILE=$(BUILD)/signoff/mds_slice/parasitics/$(SIGNOFF_SPEF_$*).spef STAGE_IN=$< REPORT=$@ \
	    $(call ROUTE,clock_report,$(BUILD)/mds_slice/clock_$*.log)

$(BUILD)/%/hold_classes.rpt: $(BUILD)/%/6_final.odb flow/hold_classes.tcl
	LEVEL=$* STAGE_IN=$< REPORT=$@ $(call ROUTE,hold_classes,$(BUILD)/$*/hold_classes.log)

# Hand-off views: the top's GDS with its slices, the UPF, the slice's GDS, abstract and timing models,
# and each level's netlist, parasitics and constraints, with a manifest of their sums. The kit's
# extraction has one model, so one SPEF a level serves every corner.
HANDOFF := $(BUILD)/handoff
RUN ?= $(shell git rev-parse --short HEAD)
SLICE_MODELS := $(foreach corner,ss tt ff,$(BUILD)/mds_slice/mds_slice_$(corner).lib)
.PHONY: handoff
handoff: $(BUILD)/mds_top/6_final.gds $(BUILD)/mds_slice/6_final.gds $(BUILD)/mds_top/5_2_eco.spef \
         $(BUILD)/mds_slice/5_2_eco.spef $(BUILD)/mds_slice/mds_slice.lef $(SLICE_MODELS) flow/manifest.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/mds_top $(HANDOFF)/mds_slice
	cp $(BUILD)/mds_top/6_final.gds $(HANDOFF)/mds_top/mds_top.gds
	cp $(BUILD)/mds_top/6_final.v $(HANDOFF)/mds_top/mds_top.v
	cp $(BUILD)/mds_top/5_2_eco.spef $(HANDOFF)/mds_top/mds_top.spef
	cp upf/mds_top.upf constraints/mds_top_*.sdc $(HANDOFF)/mds_top/
	cp $(BUILD)/mds_slice/6_final.gds $(HANDOFF)/mds_slice/mds_slice.gds
	cp $(BUILD)/mds_slice/6_final.v $(HANDOFF)/mds_slice/mds_slice.v
	cp $(BUILD)/mds_slice/5_2_eco.spef $(HANDOFF)/mds_slice/mds_slice.spef
	cp $(BUILD)/mds_slice/mds_slice.lef $(SLICE_MODELS) constraints/mds_slice_*.sdc $(HANDOFF)/mds_slice/
	$(PYTHON) flow/manifest.py $(HANDOFF) --run $(RUN)
	@echo "hand-off views in $(HANDOFF)"

# Sign-off: every level from this checkout to GDS, the sign-off command on each, then the own checks.
# Each step runs whatever the one before gave, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: handoff bumps
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/mds_slice.toml; slice=$$?; \
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/mds_top.toml; top=$$?; \
	$(MAKE) -k --no-print-directory checks; checks=$$?; \
	echo "make signoff: slice $$slice, top $$top, own checks $$checks"; \
	test $$slice -eq 0 && test $$top -eq 0 && test $$checks -eq 0

# Continuous integration: make -k -j ci, then make ci-summary.
# Each step logs to build/ci/STEP.log, prints its progress lines and keeps its verdict for the summary.
CI := $(BUILD)/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS := model units slice_smoke top_smoke top_function slice_function slice_flow slice_equiv slice_early top_early \
            slice_floorplan
CI_ALLOW_NA ?=
CI_PROGRESS := : building$$|^(gate |equiv: |PASS|FAIL|ERROR|N/A|SIGNOFF|not passed|every check)|[0-9]+ (passed|failed)
SIGNOFF ?= signoff

ci_step = @mkdir -p $(CI) && rm -f $(CI)/$(1).status && echo "ci: $(1) started" && start=$$(date +%s); \
    ( $(2) ) 2>&1 | tee $(CI)/$(1).log | { grep --line-buffered -E '$(CI_PROGRESS)' | sed -u 's/^/  $(1): /' || true; }; \
    status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); \
    if [ $$status -eq 0 ]; then echo "pass $$seconds" > $(CI)/$(1).status; echo "ci: $(1) passed in $$seconds s"; \
    else echo "FAIL $$seconds" > $(CI)/$(1).status; echo "ci: $(1) FAILED in $$seconds s; the end of $(CI)/$(1).log:"; \
    tail -n 25 $(CI)/$(1).log | sed 's/^/  $(1)! /'; exit 1; fi

# A sign-off run passes when it exits 0 and every check it ran passed or is open on the pending
# list. Not applicable is no pass, but for the checks that CI_ALLOW_NA names.
signoff_run = $(SIGNOFF) run $(1) --out $(2) && $(PYTHON) -c 'import json, sys; \
    checks = json.load(open(sys.argv[1]))["checks"]; \
    missed = [name + " " + check["status"] for name, check in checks.items() \
              if check["status"] not in ("pass", "open") and not (check["status"] == "n/a" and name in sys.argv[2:])]; \
    print("not passed: " + " ".join(missed) if missed else "every check passed: " + " ".join(checks)); \
    sys.exit(1 if missed or not checks else 0)' $(2)/report.json $(CI_ALLOW_NA)

.PHONY: ci ci-summary $(CI_STEPS:%=ci-%)
ci: $(CI_STEPS:%=ci-%)

ci-model:
	$(call ci_step,model,$(PYTHON) -m pytest -q -p no:cacheprovider model/tests)

ci-units:
	$(call ci_step,units,bash tests/units/run.sh)

ci-slice_smoke:
	$(call ci_step,slice_smoke,CHIEN_POSITIONS=8 bash tests/slice/run.sh)

ci-top_smoke:
	$(call ci_step,top_smoke,sh tests/top/run.sh)

ci-top_function:
	$(call ci_step,top_function,$(call signoff_run,signoff/mds_top.toml --only $(CI_FUNCTION_CHECKS),$(CI)/top_function))

ci-slice_function:
	$(call ci_step,slice_function,$(call signoff_run,signoff/mds_slice.toml --only $(CI_FUNCTION_CHECKS),$(CI)/slice_function))

ci-slice_flow:
	$(call ci_step,slice_flow,$(MAKE) --no-print-directory place-mds_slice)

ci-slice_equiv: ci-slice_flow
	$(call ci_step,slice_equiv,$(MAKE) --no-print-directory equiv-mds_slice)

ci-slice_early: ci-slice_flow
	$(call ci_step,slice_early,$(call signoff_run,signoff/mds_slice.toml --early $(BUILD)/mds_slice/3_place.def,$(CI)/slice_early))

# The top is judged on its synthesised netlist, so placement has nothing to judge there
ci-top_early: ci-slice_flow
	$(call ci_step,top_early,$(MAKE) --no-print-directory synth-mds_top abstract-mds_slice && \
	    $(call signoff_run,signoff/mds_top.toml --early $(BUILD)/mds_top/1_synth.v,$(CI)/top_early) placement)

ci-slice_floorplan: ci-slice_flow
	$(call ci_step,slice_floorplan,$(MAKE) --no-print-directory check-floorplan-mds_slice)

ci-summary:
	@for step in $(CI_STEPS); do \
	    if [ -e $(CI)/$$step.status ]; then read verdict seconds < $(CI)/$$step.status; \
	    else verdict="not run"; seconds="-"; fi; \
	    printf '  %-16s %-8s %6s s\n' $$step "$$verdict" "$$seconds"; \
	done

# Small pictures of the placed layouts for the records, one colour a unit
.PHONY: pictures
pictures: runs/mds_slice_place.png runs/mds_top_place.png runs/mds_slice_final.png runs/mds_top_final.png runs/mds_top_clock.png

runs/mds_slice_place.png runs/mds_top_place.png: runs/%_place.png: $(BUILD)/%/3_place.odb flow/picture.py
	$(call level_env,$*) $(PYTHON_EXE) flow/picture.py $(BUILD)/$*/3_place.def $@ --width $(if $(filter mds_top,$*),780,360)

runs/mds_slice_final.png runs/mds_top_final.png: runs/%_final.png: $(BUILD)/%/6_final.odb flow/picture.py
	$(call level_env,$*) $(PYTHON_EXE) flow/picture.py $(BUILD)/$*/6_final.def $@ --width $(if $(filter mds_top,$*),780,360)

# The top's clock tree: trunk, taps, delay buffers, clock gates and the tree builder's buffers
runs/mds_top_clock.png: $(BUILD)/mds_top/6_final.odb flow/clock_picture.py flow/picture.py
	$(call level_env,mds_top) $(PYTHON_EXE) flow/clock_picture.py $(BUILD)/mds_top/6_final.def $@ --width 780


# Drop maps of each rail at each level, from the last sign-off run's drop analysis
DROP_MAPS := runs/mds_slice_drop_VDDS.png runs/mds_slice_drop_VSS.png \
             runs/mds_top_drop_VDD.png runs/mds_top_drop_VSS.png runs/mds_top_drop_VDDS.png
DROP_LIMIT_mds_slice := 0.4
DROP_LIMIT_mds_top := 2.0
.PHONY: drop-maps
drop-maps: $(DROP_MAPS)

$(DROP_MAPS): runs/%.png: flow/drop_map.py
	level=$(word 1,$(subst _drop_, ,$*)); net=$(word 2,$(subst _drop_, ,$*)); \
	$(PYTHON) flow/drop_map.py $(BUILD)/signoff/$$level/ir/$$net.voltage.csv $@ --def $(BUILD)/$$level/6_final.def \
	    --supply $$(if [ $$net = VSS ]; then echo 0; else echo 0.7; fi) --limit $(DROP_LIMIT_$(word 1,$(subst _drop_, ,$*))) \
	    --width $$(if [ $$level = mds_top ]; then echo 560; else echo 180; fi)

# The top's drop part by part, at its worst 64x28 and worst cell on each rail, from the last sign-off
# run's drop analysis. Its own script is run again to write the resistor network, with the open
# timer that the sign-off uses, because the router can't read the sign-off's database. That writer
# stops after the resistors (map::at), before the current sinks, which the breakdown takes from the
# analysis's segment currents; the breakdown checks its drops against the analysis's pin voltages.
BREAKDOWN_DIR := $(BUILD)/drop_breakdown
OPEN_TIMER ?= openroad
.PHONY: drop-breakdown
drop-breakdown: flow/drop_breakdown.py
	mkdir -p $(BREAKDOWN_DIR)
	for net in VDD VSS; do \
	    ir=$(BUILD)/signoff/mds_top/ir; \
	    sed -e "s|^set ::so::here .*|set ::so::here $(abspath $(BREAKDOWN_DIR))|" \
	        -e "s|^analyze_power_grid .*|write_pg_spice -net \$$::so::net $(abspath $(BREAKDOWN_DIR))/$$net.sp|" \
	        $$ir/$$net.tcl > $(BREAKDOWN_DIR)/$$net.tcl || exit 1; \
	    $(OPEN_TIMER) -no_splash -no_init -threads 1 -exit $(BREAKDOWN_DIR)/$$net.tcl > $(BREAKDOWN_DIR)/$$net.log 2>&1; \
	    grep -q '^\* Sinks' $(BREAKDOWN_DIR)/$$net.sp || { echo "drop breakdown: no network for $$net"; exit 1; }; \
	    $(PYTHON) flow/drop_breakdown.py --spice $(BREAKDOWN_DIR)/$$net.sp --currents $$ir/$$net.current.csv \
	        --voltages $$ir/$$net.voltage.csv --supply 0.7 $$(if [ $$net = VSS ]; then echo --ground; fi) \
	        --at 'u_meta' --region 0,221,681,305 > $(BREAKDOWN_DIR)/$$net.txt || exit 1; \
	    cat $(BREAKDOWN_DIR)/$$net.txt; \
	done
