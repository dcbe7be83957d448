# ============================================================================
# Makefile
# Melfort-DTSP build from RTL to placed layout
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------

PDK_ROOT       ?= /opt/pdk
FLOW_HOME      ?= /opt/orfs/flow
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RC_FILE        ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
SDC_HELPER_DIR ?= /opt/signoff
export PDK_ROOT FLOW_HOME

BUILD          := build
RTL_DIR        ?= rtl
RTL_PACKAGE    := $(RTL_DIR)/dtsp_pkg.sv
RTL_FILES      := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
SLICE_SDC      ?= constraints/dtsp_slice.func.sdc
TOP_SDC        ?= constraints/dtsp_top.func.sdc

SLOW_LIBERTY   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
# The flow platform's LEFs are the ones sign-off reads, so the layout uses
# only their layers and via rules.
PLATFORM_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LEF_FILES      := $(PLATFORM_LEF)/sg13g2_tech.lef \
                  $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(PLATFORM_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

SLICE          := $(BUILD)/dtsp_slice
TOP            := $(BUILD)/dtsp_top
FLOW_COMMON    := flow/load.tcl flow/settings/common.tcl flow/settings.py
SLICE_VIEWS    := $(SLICE)/abstract/dtsp_slice.lef $(SLICE)/abstract/dtsp_slice_slow.lib \
                  $(SLICE)/abstract/dtsp_slice_fast.lib $(SLICE)/floorplan/plan.json

# A level's constraints file sources its neighbours, so all count as inputs.
sdc_files       = $(sort $(2) $(wildcard $(dir $(2))$(1).*.sdc))
LAYOUT_ENV      = mkdir -p $(BUILD)/$(1)/logs && LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$(2) \
                  RC_FILE=$(RC_FILE) SLICE_DIR=$(SLICE) NETLIST=$(BUILD)/$(1)/synth/$(1).v

.PHONY: all synth place slice top clean FORCE
all: place

synth: slice-synth top-synth
place: slice-place top-place
slice: slice-abstract
top: top-place

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A stage depends on the sum of its inputs and command, which is rewritten
# only when that sum changes, so a touched but unchanged file reruns nothing.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The top reads the slice's slow view, so that the slice is timed at its pins
# and is written as a plain cell, without the parameter of its instances.
# $(eval $(call synthesis_rules,LEVEL,SDC,BLACKBOXES,RESETS,BLOCK_LIBERTY,BLOCK_LEF))
define synthesis_rules
$(BUILD)/$(1)/sums/synth.sum: $(RTL_FILES) $(call sdc_files,$(1),$(2)) $(SYNTH_SCRIPT) tools/tools.mk $(5) $(6) FORCE
	$$(call content_sum,$$(call run_synthesis,$(1),OUT,$(2),$(3),RTL,LIB,LEF,$(4)) $(SLOW_LIBERTY) $(LEF_FILES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/sums/synth.sum
	@mkdir -p $$(@D)
	$$(call run_synthesis,$(1),$$(@D),$(2),$(3),$(RTL_FILES),$(SLOW_LIBERTY) $(5),$(LEF_FILES) $(6),$(4))
	@grep -h '^cells\|^registers\|^area' $$(@D)/results.rpt | tr '\n' ' ' | sed 's/^/$(1): /'; echo
endef

$(eval $(call synthesis_rules,dtsp_slice,$(SLICE_SDC),,rst_core_n,,))
$(eval $(call synthesis_rules,dtsp_top,$(TOP_SDC),dtsp_slice,rst_core_n rst_host_n rst_ring_n,$(SLICE)/abstract/dtsp_slice_slow.lib,$(SLICE)/abstract/dtsp_slice.lef))

.PHONY: slice-synth top-synth slice-equivalence top-equivalence
slice-synth: $(SLICE)/synth/dtsp_slice.v
top-synth: $(TOP)/synth/dtsp_top.v

slice-equivalence: $(SLICE)/synth/dtsp_slice.v
	$(call run_equivalence,$(SLICE))
top-equivalence: $(TOP)/synth/dtsp_top.v
	$(call run_equivalence,$(TOP))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own, with a
# DEF beside it, under build/LEVEL. The top's stages also read the slice's
# timing views, which the database does not hold.
# $(eval $(call layout_rules,LEVEL,SDC,EXTRA_INPUTS))
define layout_rules
$(BUILD)/$(1)/sums/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v $(call sdc_files,$(1),$(2)) flow/floorplan.tcl flow/floorplan.py \
    flow/settings/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call content_sum,$$(call run_layout,flow/floorplan.tcl,LOG))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/sums/floorplan.sum
	$(call LAYOUT_ENV,$(1),$(2)) $$(call run_layout,flow/floorplan.tcl,$(BUILD)/$(1)/logs/1_floorplan.log)

$(BUILD)/$(1)/sums/pdn.sum: $(BUILD)/$(1)/1_floorplan.odb $(call sdc_files,$(1),$(2)) flow/pdn.tcl flow/settings/$(1).tcl \
    $(FLOW_COMMON) $(3) FORCE
	$$(call content_sum,$$(call run_layout,flow/pdn.tcl,LOG))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/sums/pdn.sum
	$(call LAYOUT_ENV,$(1),$(2)) $$(call run_layout,flow/pdn.tcl,$(BUILD)/$(1)/logs/2_pdn.log)

$(BUILD)/$(1)/sums/global_place.sum: $(BUILD)/$(1)/2_pdn.odb $(call sdc_files,$(1),$(2)) flow/global_place.tcl \
    flow/settings/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call content_sum,$$(call run_layout,flow/global_place.tcl,LOG))

$(BUILD)/$(1)/3_global_place.odb: $(BUILD)/$(1)/sums/global_place.sum
	$(call LAYOUT_ENV,$(1),$(2)) $$(call run_layout,flow/global_place.tcl,$(BUILD)/$(1)/logs/3_global_place.log)

$(BUILD)/$(1)/sums/detail_place.sum: $(BUILD)/$(1)/3_global_place.odb $(call sdc_files,$(1),$(2)) flow/detail_place.tcl \
    flow/paths_by_unit.py \
    flow/settings/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call content_sum,$$(call run_layout,flow/detail_place.tcl,LOG))

$(BUILD)/$(1)/4_detail_place.odb: $(BUILD)/$(1)/sums/detail_place.sum
	$(call LAYOUT_ENV,$(1),$(2)) $$(call run_layout,flow/detail_place.tcl,$(BUILD)/$(1)/logs/4_detail_place.log)
	python3 flow/paths_by_unit.py --level $(1) $(BUILD)/$(1)/reports/4_detail_place.paths.tsv \
	  > $(BUILD)/$(1)/reports/4_detail_place.units.rpt
	@grep -h '^stage' $(BUILD)/$(1)/logs/4_detail_place.log
endef

$(eval $(call layout_rules,dtsp_slice,$(SLICE_SDC),))
$(eval $(call layout_rules,dtsp_top,$(TOP_SDC),$(SLICE_VIEWS)))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# One session for each corner, since a session with both corners gives the
# fast view the slow clock-to-output times.
$(SLICE)/sums/abstract.sum: $(SLICE)/4_detail_place.odb $(call sdc_files,dtsp_slice,$(SLICE_SDC)) flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call content_sum,$(call run_layout,flow/abstract.tcl,LOG))

$(SLICE)/abstract/dtsp_slice.lef $(SLICE)/abstract/dtsp_slice_slow.lib $(SLICE)/abstract/dtsp_slice_fast.lib &: \
    $(SLICE)/sums/abstract.sum
	@mkdir -p $(SLICE)/abstract
	$(call LAYOUT_ENV,dtsp_slice,$(SLICE_SDC)) CORNERS=slow \
	  $(call run_layout,flow/abstract.tcl,$(SLICE)/logs/5_abstract_slow.log)
	$(call LAYOUT_ENV,dtsp_slice,$(SLICE_SDC)) CORNERS=fast \
	  $(call run_layout,flow/abstract.tcl,$(SLICE)/logs/5_abstract_fast.log)

$(SLICE)/floorplan/plan.json: $(SLICE)/1_floorplan.odb

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

.PHONY: slice-floorplan slice-pdn slice-place slice-abstract top-floorplan top-pdn top-place
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-pdn:       $(SLICE)/2_pdn.odb
slice-place:     $(SLICE)/4_detail_place.odb
slice-abstract:  $(SLICE_VIEWS)
top-floorplan:   $(TOP)/1_floorplan.odb
top-pdn:         $(TOP)/2_pdn.odb
top-place:       $(TOP)/4_detail_place.odb

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(SLICE)/4_detail_place.odb $(TOP)/4_detail_place.odb
	python3 scripts/check_floorplan.py --slice $(SLICE) --top $(TOP)

# The bad case must be refused, so this target fails if the check passes.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --slice tests/cases/floorplan_bad; then \
	  echo "check-floorplan-fails: the bad floorplan was accepted"; exit 1; \
	else \
	  echo "check-floorplan-fails: the bad floorplan was refused, as it must be"; \
	fi

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURES       := $(BUILD)/pictures
.PHONY: pictures
pictures: $(SLICE)/4_detail_place.odb $(TOP)/4_detail_place.odb
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/4_detail_place.def PICTURE=$(PICTURES)/dtsp_slice_placed.png \
	  WIDTH=1600 openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/dtsp_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_detail_place.def PICTURE=$(PICTURES)/dtsp_top_placed.png \
	  WIDTH=4000 SLICE_LEF=$(SLICE)/abstract/dtsp_slice.lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/dtsp_top.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_detail_place.def PICTURE=$(PICTURES)/dtsp_top_region_placed.png \
	  WIDTH=1600 WEST_END=1 SLICE_LEF=$(SLICE)/abstract/dtsp_slice.lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/dtsp_top_region.log 2>&1

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(SLICE) $(TOP) $(PICTURES)

FORCE:
