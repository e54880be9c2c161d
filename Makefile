# ============================================================================
# Makefile
# Synthesis, scan and placement of the tile and the top
# ============================================================================
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
CPU_LIST  ?= 7-14
BUILD     ?= build/flow

PINNED   := taskset -c $(CPU_LIST)
OPENROAD := $(PINNED) openroad -no_splash -no_init -threads $(NUM_CORES) -exit

RTL_DIR   ?= rtl
RTL_FILES  = $(RTL_DIR)/hayle_pkg.sv $(filter-out $(RTL_DIR)/hayle_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# The platform's list is repeated here because make's command line replaces
# it. DFFHQx4 is added since it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE := $(BUILD)/hayle_tile
TOP  := $(BUILD)/hayle_gemm

.PHONY: all tile top ci-flow check-floorplan check-floorplan-top check-floorplan-case \
	early-tile early-top clean-flow FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: tile top

# ----------------------------------------------------------------------------
# Content fingerprints
# ----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes. Each
# stage depends on a fingerprint of its inputs, rewritten only when it differs.
define fingerprint
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis (ORFS, Yosys)
# ----------------------------------------------------------------------------
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" HAYLE_ROOT=$(CURDIR) \
	HAYLE_RTL="$(abspath $(RTL_FILES))"

SYNTH_RESULT = $(BUILD)/orfs/results/asap7/$(1)/base/1_2_yosys.v

.SECONDEXPANSION:
$(BUILD)/%/1_synth.sum: $$(RTL_FILES) flow/%/config.mk flow/scripts/plain_netlist.tcl FORCE
	$(fingerprint)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum
	@mkdir -p $(@D)/logs
	$(call ORFS,$*) clean_synth > $(@D)/logs/1_synth.log 2>&1
	$(call ORFS,$*) $(CURDIR)/$(call SYNTH_RESULT,$*) >> $(@D)/logs/1_synth.log 2>&1
	tclsh flow/scripts/plain_netlist.tcl $(call SYNTH_RESULT,$*) $@
	cp $(BUILD)/orfs/reports/asap7/$*/base/synth_stat.txt $(@D)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own.
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) BUILD=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
COMMON    = flow/scripts/load.tcl constraints/$(1).sdc

define stage
$(BUILD)/$(1)/$(2).sum: $(3) $(4) $(call COMMON,$(1)) FORCE
	$$(fingerprint)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	$(call STAGE_ENV,$(1)) $(OPENROAD) $(firstword $(4)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# tile
$(eval $(call stage,hayle_tile,2_scan,$(TILE)/1_synth.v,flow/scripts/scan_swap.tcl))
$(eval $(call stage,hayle_tile,3_floorplan,$(TILE)/2_scan.odb,flow/hayle_tile/floorplan.tcl))
$(eval $(call stage,hayle_tile,4_pdn,$(TILE)/3_floorplan.odb,flow/hayle_tile/pdn.tcl))
$(eval $(call stage,hayle_tile,5_global_place,$(TILE)/4_pdn.odb,flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl))
$(eval $(call stage,hayle_tile,6_place,$(TILE)/5_global_place.odb,flow/scripts/place.tcl))

TILE_VIEWS = $(TILE)/views/hayle_tile.lef $(TILE)/views/hayle_tile_slow.lib \
	$(TILE)/views/hayle_tile_typical.lib $(TILE)/views/hayle_tile_fast.lib

$(TILE)/views.sum: $(TILE)/6_place.odb flow/scripts/abstract.tcl flow/scripts/load.tcl constraints/hayle_tile.sdc FORCE
	$(fingerprint)

$(TILE_VIEWS) &: $(TILE)/views.sum
	@mkdir -p $(TILE)/views $(TILE)/logs
	$(call STAGE_ENV,hayle_tile) CORNER=slow $(OPENROAD) flow/scripts/abstract.tcl > $(TILE)/logs/6_views_slow.log 2>&1
	$(call STAGE_ENV,hayle_tile) CORNER=typical $(OPENROAD) flow/scripts/abstract.tcl > $(TILE)/logs/6_views_typical.log 2>&1
	$(call STAGE_ENV,hayle_tile) CORNER=fast $(OPENROAD) flow/scripts/abstract.tcl > $(TILE)/logs/6_views_fast.log 2>&1

# top
$(eval $(call stage,hayle_gemm,2_scan,$(TOP)/1_synth.v $(TILE_VIEWS),flow/scripts/scan_swap.tcl))
$(eval $(call stage,hayle_gemm,3_floorplan,$(TOP)/2_scan.odb,flow/hayle_gemm/floorplan.tcl))
$(eval $(call stage,hayle_gemm,4_pdn,$(TOP)/3_floorplan.odb,flow/hayle_gemm/pdn.tcl))
$(eval $(call stage,hayle_gemm,5_global_place,$(TOP)/4_pdn.odb,flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl))
$(eval $(call stage,hayle_gemm,6_place,$(TOP)/5_global_place.odb,flow/scripts/place.tcl))

tile: $(TILE)/6_place.odb $(TILE_VIEWS)
top:  $(TOP)/6_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(TILE)/6_place.odb
	$(call STAGE_ENV,hayle_tile) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/6_place.odb
	$(call STAGE_ENV,hayle_gemm) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a tile with a pin off the spine edge and two chains
# joined, and for those two reasons.
check-floorplan-case: $(TILE)/6_place.odb
	@mkdir -p $(TILE)/logs
	! $(call STAGE_ENV,hayle_tile) CASE=tests/cases/floorplan_bad_tile.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_floorplan_case.log 2>&1
	grep -q "^FAIL *pin_sides" $(TILE)/logs/check_floorplan_case.log
	grep -q "^FAIL *scan_chains" $(TILE)/logs/check_floorplan_case.log
	@echo "floorplan check fails on the bad tile, as it must"

early-tile: $(TILE)/6_place.odb
	signoff run signoff/hayle_tile.toml --early $(TILE)/6_place.odb

early-top: $(TOP)/1_synth.v $(TILE_VIEWS)
	signoff run signoff/hayle_gemm.toml --early $(TOP)/1_synth.v

ci-flow: $(TILE)/6_place.odb
	$(call STAGE_ENV,hayle_tile) $(OPENROAD) flow/scripts/check_flow.tcl
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case early-tile early-top

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off checks of the sources run beside the tile's flow on the other
# cores. A run that ends SIGNOFF OPEN exits 0 when every miss is listed in
# signoff/pending.
SIM_CORES ?= 6

ci-sim:
	signoff run signoff/hayle_gemm.toml --only lock,design,bench,coverage,mutants \
		-j $(SIM_CORES) --out build/signoff/ci-sim

ci:
	$(MAKE) --no-print-directory -j 2 ci-sim ci-flow

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
PICTURES = build/pictures
KLAYOUT ?= klayout

$(PICTURES)/%.png: $(BUILD)/%/6_place.odb scripts/dump_boxes.py scripts/draw_boxes.py
	@mkdir -p $(PICTURES)
	ODB=$< BOXES=$(PICTURES)/$*.json openroad -python -no_splash -exit scripts/dump_boxes.py
	BOXES=$(PICTURES)/$*.json PNG=$@ SIZE=600 $(KLAYOUT) -zz -r scripts/draw_boxes.py

pictures: $(PICTURES)/hayle_tile.png $(PICTURES)/hayle_gemm.png

.PHONY: ci ci-sim pictures
