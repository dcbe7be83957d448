# ============================================================================
# Makefile
# Melfort-DTSP build from RTL to routed layout and GDS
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

# DESIGN picks the 16,384-bin design (dtsp) or the 8,192-bin one (dtsp8k).
# Both build from one source tree, and each level of each design is a
# module of its own. The derivative's banks and offset tables are the
# 1024x64 macro, which its RTL takes by define.
DESIGN         ?= dtsp
DESIGNS        := dtsp dtsp8k
$(if $(filter-out 1,$(words $(filter $(DESIGN),$(DESIGNS)))),$(error DESIGN must be one of $(DESIGNS)))
SLICE_LEVEL    := $(DESIGN)_slice
TOP_LEVEL      := $(DESIGN)_top
sram_dtsp      := RM_IHPSG13_1P_2048x64_c2_bm_bist
sram_dtsp8k    := RM_IHPSG13_1P_1024x64_c2_bm_bist
defines_dtsp8k := DTSP_SRAM_1024X64
SRAM_MACRO     := $(sram_$(DESIGN))
SYNTH_DEFINES  := $(defines_$(DESIGN))

BUILD          := build
RTL_DIR        ?= rtl
RTL_PACKAGE    := $(RTL_DIR)/dtsp_pkg.sv
RTL_FILES      := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))
# Synthesis and layout are built against the 100 MHz grade, the faster of
# the two, and the same layout is signed off at both.
SLICE_SDC      ?= constraints/$(SLICE_LEVEL).func_100mhz.sdc
TOP_SDC        ?= constraints/$(TOP_LEVEL).func_100mhz.sdc
SLICE_FLOW_SDC ?= constraints/$(SLICE_LEVEL).flow.sdc
TOP_FLOW_SDC   ?= constraints/$(TOP_LEVEL).flow.sdc

SLOW_LIBERTY   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
# The flow platform's LEFs are the ones sign-off reads, so the layout uses
# only their layers and via rules.
PLATFORM_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LEF_FILES      := $(PLATFORM_LEF)/sg13g2_tech.lef \
                  $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                  $(PLATFORM_LEF)/$(SRAM_MACRO).lef

SLICE          := $(BUILD)/$(SLICE_LEVEL)
TOP            := $(BUILD)/$(TOP_LEVEL)
FLOW_COMMON    := flow/load.tcl flow/settings/common.tcl flow/settings.py
SLICE_VIEWS_ONLY := $(SLICE)/abstract/$(SLICE_LEVEL).lef $(SLICE)/abstract/$(SLICE_LEVEL)_slow.lib \
                  $(SLICE)/abstract/$(SLICE_LEVEL)_typ.lib $(SLICE)/abstract/$(SLICE_LEVEL)_fast.lib
SLICE_VIEWS    := $(SLICE_VIEWS_ONLY) $(SLICE)/floorplan/plan.json

# A derivative's level sources the settings and constraints of the same
# level of the 16,384-bin design, so those count as its inputs too.
shared_level    = $(patsubst $(DESIGN)_%,dtsp_%,$(1))
settings_files  = $(sort flow/settings/$(1).tcl flow/settings/$(call shared_level,$(1)).tcl)

# A level's constraints file sources its neighbours, so all count as inputs.
sdc_files       = $(sort $(2) $(wildcard $(dir $(2))$(1).*.sdc $(dir $(2))$(call shared_level,$(1)).*.sdc))
LAYOUT_ENV      = mkdir -p $(BUILD)/$(1)/logs && LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC_FILE=$(2) \
                  RC_FILE=$(RC_FILE) SLICE_DIR=$(SLICE) NETLIST=$(BUILD)/$(1)/synth/$(1).v

.PHONY: all synth place slice top clean FORCE
all: place

synth: slice-synth top-synth
place: slice-place top-place
slice: slice-final slice-abstract
top: top-final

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
	$$(call content_sum,$$(call run_synthesis,$(1),OUT,$(2),$(3),RTL,LIB,LEF,$(4),$(SYNTH_DEFINES)) $(SLOW_LIBERTY) $(LEF_FILES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/sums/synth.sum
	@mkdir -p $$(@D)
	$$(call run_synthesis,$(1),$$(@D),$(2),$(3),$(RTL_FILES),$(SLOW_LIBERTY) $(5),$(LEF_FILES) $(6),$(4),$(SYNTH_DEFINES))
	@grep -h '^cells\|^registers\|^area' $$(@D)/results.rpt | tr '\n' ' ' | sed 's/^/$(1): /'; echo
endef

$(eval $(call synthesis_rules,$(SLICE_LEVEL),$(SLICE_SDC),,rst_core_n,,))
$(eval $(call synthesis_rules,$(TOP_LEVEL),$(TOP_SDC),$(SLICE_LEVEL),rst_core_n rst_host_n rst_ring_n,$(SLICE)/abstract/$(SLICE_LEVEL)_slow.lib,$(SLICE)/abstract/$(SLICE_LEVEL).lef))

.PHONY: slice-synth top-synth slice-equivalence top-equivalence
slice-synth: $(SLICE)/synth/$(SLICE_LEVEL).v
top-synth: $(TOP)/synth/$(TOP_LEVEL).v

slice-equivalence: $(SLICE)/synth/$(SLICE_LEVEL).v
	$(call run_equivalence,$(SLICE))
top-equivalence: $(TOP)/synth/$(TOP_LEVEL).v
	$(call run_equivalence,$(TOP))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own, with a
# DEF beside it, under build/LEVEL. The top's stages also read the slice's
# timing views, which the database does not hold.
# $(eval $(call layout_stage,LEVEL,SDC,SCRIPT,INPUT,OUTPUT,EXTRA_INPUTS))
define layout_stage
$(BUILD)/$(1)/sums/$(5).sum: $(4) $(call sdc_files,$(1),$(2)) flow/$(3).tcl $(call settings_files,$(1)) $(FLOW_COMMON) $(6) FORCE
	$$(call content_sum,$$(call run_layout,flow/$(3).tcl,LOG))

$(BUILD)/$(1)/$(5).odb: $(BUILD)/$(1)/sums/$(5).sum
	$(call LAYOUT_ENV,$(1),$(2)) $$(call run_layout,flow/$(3).tcl,$(BUILD)/$(1)/logs/$(5).log)
	@grep -h '^stage\|^scan_\|^route:\|^trunk:' $(BUILD)/$(1)/logs/$(5).log || true
endef

# $(eval $(call layout_rules,LEVEL,SDC,EXTRA_INPUTS,TREE_INPUT,BLOCK_GDS,BLOCK_LEF))
# The tree starts from detailed placement, or at the top from the trunk.
define layout_rules
$(call layout_stage,$(1),$(2),floorplan,$(BUILD)/$(1)/synth/$(1).v flow/floorplan.py,1_floorplan,$(3))
$(call layout_stage,$(1),$(2),scan_swap,$(BUILD)/$(1)/1_floorplan.odb,1_scan,$(3))
$(call layout_stage,$(1),$(2),pdn,$(BUILD)/$(1)/1_scan.odb,2_pdn,$(3))
$(call layout_stage,$(1),$(2),spares,$(BUILD)/$(1)/2_pdn.odb,2_spares,$(3))
$(call layout_stage,$(1),$(2),global_place,$(BUILD)/$(1)/2_spares.odb,3_global_place,$(3))
$(call layout_stage,$(1),$(2),scan_stitch,$(BUILD)/$(1)/3_global_place.odb,3_scan,$(3))
$(call layout_stage,$(1),$(2),detail_place,$(BUILD)/$(1)/3_scan.odb flow/paths_by_unit.py,4_detail_place,$(3))
$(call layout_stage,$(1),$(2),clock_tree,$(BUILD)/$(1)/$(4).odb,5_clock_tree,$(3))
$(call layout_stage,$(1),$(2),route,$(BUILD)/$(1)/5_clock_tree.odb,6_route,$(3))
$(call layout_stage,$(1),$(2),eco,$(BUILD)/$(1)/6_route.odb,6_eco,$(3))
$(call layout_stage,$(1),$(2),final,$(BUILD)/$(1)/6_eco.odb,7_final,$(3))

$(BUILD)/$(1)/reports/4_detail_place.units.rpt: $(BUILD)/$(1)/4_detail_place.odb flow/paths_by_unit.py
	python3 flow/paths_by_unit.py --level $(1) $(BUILD)/$(1)/reports/4_detail_place.paths.tsv > $$@

# The GDS is merged from the final DEF with the LEFs named in full, since
# the flow's layer set-up would look for them beside the DEF.
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/7_final.odb flow/gds_merge.py $(5)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd top=$(1) \
	  -rd lefs="$(LEF_FILES) $(6)" -rd gds="$(CELL_GDS) $(5)" -rd layer_map=$(LAYER_MAP) -rd out=$$@ \
	  > $(BUILD)/$(1)/logs/7_gds.log 2>&1
	@grep -h '^gds_merge' $(BUILD)/$(1)/logs/7_gds.log
endef

KLAYOUT        ?= klayout
LAYER_MAP      := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
CELL_GDS       := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_MACRO).gds

$(eval $(call layout_rules,$(SLICE_LEVEL),$(SLICE_FLOW_SDC),,4_detail_place,,))
$(eval $(call layout_rules,$(TOP_LEVEL),$(TOP_FLOW_SDC),$(SLICE_VIEWS),5_trunk,$(SLICE)/final/$(SLICE_LEVEL).gds,$(SLICE)/abstract/$(SLICE_LEVEL).lef))
$(eval $(call layout_stage,$(TOP_LEVEL),$(TOP_FLOW_SDC),trunk,$(TOP)/4_detail_place.odb,5_trunk,$(SLICE_VIEWS)))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# One session for each corner, since a session with several corners gives
# every view the slow clock-to-output times.
$(SLICE)/sums/abstract.sum: $(SLICE)/7_final.odb $(call sdc_files,$(SLICE_LEVEL),$(SLICE_SDC)) flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call content_sum,$(call run_layout,flow/abstract.tcl,LOG))

$(SLICE_VIEWS_ONLY) &: $(SLICE)/sums/abstract.sum
	@mkdir -p $(SLICE)/abstract
	$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) CORNERS=slow \
	  $(call run_layout,flow/abstract.tcl,$(SLICE)/logs/8_abstract_slow.log)
	$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) CORNERS=typ \
	  $(call run_layout,flow/abstract.tcl,$(SLICE)/logs/8_abstract_typ.log)
	$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) CORNERS=fast \
	  $(call run_layout,flow/abstract.tcl,$(SLICE)/logs/8_abstract_fast.log)

$(SLICE)/floorplan/plan.json: $(SLICE)/1_floorplan.odb

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

.PHONY: slice-floorplan slice-pdn slice-place slice-clock slice-route slice-final slice-abstract \
        top-floorplan top-pdn top-place top-trunk top-clock top-route top-final
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-pdn:       $(SLICE)/2_pdn.odb
slice-place:     $(SLICE)/4_detail_place.odb
slice-clock:     $(SLICE)/5_clock_tree.odb
slice-route:     $(SLICE)/6_route.odb
slice-final:     $(SLICE)/final/$(SLICE_LEVEL).gds
slice-abstract:  $(SLICE_VIEWS)
top-floorplan:   $(TOP)/1_floorplan.odb
top-pdn:         $(TOP)/2_pdn.odb
top-place:       $(TOP)/4_detail_place.odb
top-trunk:       $(TOP)/5_trunk.odb
top-clock:       $(TOP)/5_clock_tree.odb
top-route:       $(TOP)/6_route.odb
top-final:       $(TOP)/final/$(TOP_LEVEL).gds

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(SLICE)/5_clock_tree.odb $(TOP)/5_clock_tree.odb
	python3 scripts/check_floorplan.py --slice $(SLICE) --top $(TOP)$(LEVELS_ARG)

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
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/4_detail_place.def PICTURE=$(PICTURES)/$(SLICE_LEVEL)_placed.png \
	  WIDTH=1600 openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(SLICE_LEVEL).log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_detail_place.def PICTURE=$(PICTURES)/$(TOP_LEVEL)_placed.png \
	  WIDTH=4000 SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(TOP_LEVEL).log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_detail_place.def PICTURE=$(PICTURES)/$(TOP_LEVEL)_region_placed.png \
	  WIDTH=1600 WEST_END=1 SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(TOP_LEVEL)_region.log 2>&1

# The pictures that the documents show, at the size they are shown, written
# into doc/images from the final layouts.
DOC_IMAGES     := doc/images
picture_env     = QT_QPA_PLATFORM=offscreen SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef
.PHONY: doc-images
doc-images: $(SLICE)/final/$(SLICE_LEVEL).gds $(TOP)/final/$(TOP_LEVEL).gds
	@mkdir -p $(PICTURES)
	$(picture_env) DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(DOC_IMAGES)/$(TOP_LEVEL).png WIDTH=1600 ROUTES=clock \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_top.log 2>&1
	$(picture_env) DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(DOC_IMAGES)/$(TOP_LEVEL)_region.png WIDTH=800 WEST_END=1 \
	  ROUTES=signal openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_top_region.log 2>&1
	$(if $(DERIVATIVE),$(picture_env) DEF=$(TOP)/4_detail_place.def PICTURE=$(DOC_IMAGES)/$(TOP_LEVEL)_placed.png WIDTH=1600 \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_top_placed.log 2>&1)
	$(picture_env) DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(DOC_IMAGES)/$(SLICE_LEVEL).png WIDTH=800 ROUTES=signal \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_slice.log 2>&1
	$(picture_env) DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(DOC_IMAGES)/$(SLICE_LEVEL)_spares.png WIDTH=800 SPARES=1 \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_slice_spares.log 2>&1
	$(picture_env) DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(DOC_IMAGES)/$(SLICE_LEVEL)_bank_clocks.png WIDTH=800 \
	  ROUTES=clock MACRO_CLOCKS=$(SRAM_MACRO) \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_slice_bank_clocks.log 2>&1
	$(picture_env) DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(DOC_IMAGES)/$(SLICE_LEVEL)_pass_gate.png WIDTH=800 \
	  ROUTES=clock GATE_TREE=u_golay_corr.u_pass_gate.u_cell \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_slice_pass_gate.log 2>&1
	$(picture_env) DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(DOC_IMAGES)/$(TOP_LEVEL)_region_spares.png WIDTH=800 \
	  WEST_END=1 SPARES=1 openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_top_spares.log 2>&1
	$(if $(DERIVATIVE),,$(picture_env) DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(DOC_IMAGES)/$(TOP_LEVEL)_channel_spares.png WIDTH=400 \
	  AREA="2560 0 2990 1704.78" SPARES=1 NETS="trunk_tap_7*" \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/doc_top_channel_spares.log 2>&1)

.PHONY: pictures-final
pictures-final: $(SLICE)/final/$(SLICE_LEVEL).gds $(TOP)/final/$(TOP_LEVEL).gds
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(PICTURES)/$(SLICE_LEVEL)_routed.png \
	  WIDTH=1600 ROUTES=signal openroad -threads 4 -gui -no_splash flow/picture.tcl \
	  > $(PICTURES)/$(SLICE_LEVEL)_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(PICTURES)/$(TOP_LEVEL)_clock.png \
	  WIDTH=4000 ROUTES=clock SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(TOP_LEVEL)_clock.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(PICTURES)/$(TOP_LEVEL)_region_routed.png \
	  WIDTH=1600 WEST_END=1 ROUTES=signal SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(TOP_LEVEL)_region_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/final/$(SLICE_LEVEL).def PICTURE=$(PICTURES)/$(SLICE_LEVEL)_spares.png \
	  WIDTH=800 SPARES=1 openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(SLICE_LEVEL)_spares.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final/$(TOP_LEVEL).def PICTURE=$(PICTURES)/$(TOP_LEVEL)_region_spares.png \
	  WIDTH=800 WEST_END=1 SPARES=1 SLICE_LEF=$(SLICE)/abstract/$(SLICE_LEVEL).lef \
	  openroad -threads 4 -gui -no_splash flow/picture.tcl > $(PICTURES)/$(TOP_LEVEL)_region_spares.log 2>&1

# ----------------------------------------------------------------------------
# Own checks of the specification's targets
# ----------------------------------------------------------------------------

# Each check reads the final views by default and fails where one is
# missing. The -synth and -placed targets read earlier views while the
# layout is not yet routed, and the -fails targets feed each check a bad
# input that it must refuse with the named message.
#
# One layout serves both speed grades. GRADE picks the grade's functional
# constraints and sign-off runs, and each grade writes its own folder. The
# 85 MHz grade keeps the plain names.
GRADES          := 85mhz 100mhz
GRADE           ?= 85mhz
$(if $(filter-out 1,$(words $(filter $(GRADE),$(GRADES)))),$(error GRADE must be one of $(GRADES)))
GRADE_SUFFIX    := $(if $(filter 85mhz,$(GRADE)),,_$(GRADE))
# Another design's checks write folders of its own, read its levels and SRAM
# macro from its top's design file, and pass them to the scripts, whose
# defaults are those of the 16,384-bin design.
DERIVATIVE      := $(filter-out dtsp,$(DESIGN))
DESIGN_SUFFIX   := $(if $(DERIVATIVE),_$(DESIGN))
LEVELS_FILE     := designs/$(TOP_LEVEL).json
check_space     := $() $()
LEVELS_ARG      := $(if $(DERIVATIVE),$(check_space)--levels $(LEVELS_FILE))
LEVELS_ENV      := $(if $(DERIVATIVE),TOP_MODULE=$(TOP_LEVEL) SLICE_MODULE=$(SLICE_LEVEL) SRAM_CELL=$(SRAM_MACRO)$(check_space))
CHECKS          := $(BUILD)/own_checks$(DESIGN_SUFFIX)$(GRADE_SUFFIX)
TOP_FUNC_SDC    ?= constraints/$(TOP_LEVEL).func$(GRADE_SUFFIX).sdc
TOP_SHIFT_SDC   ?= constraints/$(TOP_LEVEL).shift.sdc
SLICE_READS_SDC ?= constraints/$(SLICE_LEVEL).reads.sdc
SLICE_NETLIST   ?= $(SLICE)/final/$(SLICE_LEVEL).v
TOP_NETLIST     ?= $(TOP)/final/$(TOP_LEVEL).v
SLICE_DEF       ?= $(SLICE)/final/$(SLICE_LEVEL).def
SIGNOFF_DIR     ?= $(BUILD)/signoff
PLACED_STAGE    ?= 5_clock_tree
PLACED          := $(CHECKS)/$(PLACED_STAGE)
SYNTH_NETLISTS  := --top $(TOP)/synth/$(TOP_LEVEL).v --slice $(SLICE)/synth/$(SLICE_LEVEL).v
PLACED_NETLISTS := --top $(PLACED)/$(TOP_LEVEL)/$(TOP_LEVEL).v --slice $(PLACED)/$(SLICE_LEVEL)/$(SLICE_LEVEL).v
BAD_CLOCKS      := tests/cases/clock_tree_bad
TOP_SIGNOFF     ?= $(TOP_LEVEL)$(GRADE_SUFFIX)
SLICE_SIGNOFF   ?= $(SLICE_LEVEL)$(GRADE_SUFFIX)
TOP_DESIGN      ?= designs/$(TOP_LEVEL)$(GRADE_SUFFIX).json
TOP_GDS         ?= $(TOP)/final/$(TOP_LEVEL).gds
spef            = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
FINAL_TIMING    := --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --slice-sdc $(SLICE_READS_SDC) \
                   --top-spef $(call spef,$(TOP_SIGNOFF),slow_1p08V_125C) $(call spef,$(TOP_SIGNOFF),fast_1p32V_m40C) \
                   --slice-spef $(call spef,$(SLICE_SIGNOFF),slow_1p08V_125C) \
                   $(call spef,$(SLICE_SIGNOFF),fast_1p32V_m40C)$(LEVELS_ARG)
PLACED_TIMING   := $(PLACED_NETLISTS) --slice-sdc $(SLICE_READS_SDC) \
                   --top-spef $(PLACED)/$(TOP_LEVEL)/estimated_slow.spef $(PLACED)/$(TOP_LEVEL)/estimated_fast.spef \
                   --slice-spef $(PLACED)/$(SLICE_LEVEL)/estimated_slow.spef $(PLACED)/$(SLICE_LEVEL)/estimated_fast.spef$(LEVELS_ARG)
BAD_TIMING      := --top $(BAD_CLOCKS)/dtsp_top.v --slice $(BAD_CLOCKS)/dtsp_slice.v \
                   --top-spef $(BAD_CLOCKS)/top.spef $(BAD_CLOCKS)/top.spef \
                   --slice-spef $(BAD_CLOCKS)/slice.spef $(BAD_CLOCKS)/slice.spef

# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then \
	  cat $(CHECKS)/$(1).log; echo "$(1): the bad input was accepted"; exit 1; \
	elif ! grep -q '$(3)' $(CHECKS)/$(1).log; then \
	  cat $(CHECKS)/$(1).log; echo "$(1): the check failed, but not with '$(3)'"; exit 1; \
	else \
	  grep 'FAIL' $(CHECKS)/$(1).log; echo "$(1): the bad input was refused, as it must be"; \
	fi
endef

.PHONY: own-checks own-checks-fail reset-xcheck reset-xcheck-netlist gated-flops gated-flops-synth \
        slice-utilization slice-utilization-placed trunk-report trunk-report-placed flat-timing \
        flat-timing-placed idle-power idle-power-synth idle-power-placed placed-parasitics \
        check-reset-xcheck-fails check-gated-flops-fails check-slice-utilization-fails \
        check-trunk-report-fails check-flat-timing-fails check-idle-power-fails power-breakdown \
        check-power-breakdown-fails scan-shift \
        check-scan-shift-fails tm2-spacing check-tm2-spacing-fails spare-report check-spare-report-fails \
        check-outline-fails check-spare-stage-fails frozen-outline check-frozen-outline-fails

own-checks: reset-xcheck reset-xcheck-netlist gated-flops slice-utilization trunk-report flat-timing idle-power \
            scan-shift tm2-spacing spare-report frozen-outline
own-checks-fail: check-reset-xcheck-fails check-gated-flops-fails check-slice-utilization-fails \
                 check-trunk-report-fails check-flat-timing-fails check-idle-power-fails \
                 check-power-breakdown-fails check-scan-shift-fails \
                 check-tm2-spacing-fails check-spare-report-fails check-outline-fails check-spare-stage-fails \
                 check-frozen-outline-fails

# Four-state reset
XCHECK_NETLISTS ?= $(TOP)/synth/$(TOP_LEVEL).v $(SLICE)/synth/$(SLICE_LEVEL).v
reset-xcheck:
	python3 scripts/reset_xcheck --simulator "$(call four_state_sim,reset_xcheck_tb)" \
	  --out $(CHECKS)/reset_xcheck/rtl$(LEVELS_ARG) $(RTL_FILES)
reset-xcheck-netlist:
	python3 scripts/reset_xcheck --simulator "$(call four_state_sim,reset_xcheck_tb)" \
	  --out $(CHECKS)/reset_xcheck/netlist$(LEVELS_ARG) $(XCHECK_NETLISTS)

# The patch takes the reset off laser_trig's flop and gives it a load
# enable, so that it keeps its unknown start value until the first shot.
check-reset-xcheck-fails:
	rm -rf $(CHECKS)/reset_xcheck/bad && mkdir -p $(CHECKS)/reset_xcheck/bad
	cp -r $(RTL_DIR) $(CHECKS)/reset_xcheck/bad/rtl
	patch -s -d $(CHECKS)/reset_xcheck/bad -p1 < tests/cases/reset_xcheck_bad/laser_trig_no_reset.patch
	$(call expect_failure,reset_xcheck_bad,python3 scripts/reset_xcheck \
	  --simulator "$(call four_state_sim,reset_xcheck_tb)" --out $(CHECKS)/reset_xcheck/bad/run \
	  $(subst $(RTL_DIR)/,$(CHECKS)/reset_xcheck/bad/rtl/,$(RTL_FILES)),unknown after reset: laser_trig)

# Gated flop share
gated-flops:
	python3 scripts/gated_flops.py --top $(TOP_NETLIST) --slice $(SLICE_NETLIST)$(LEVELS_ARG)
gated-flops-synth:
	python3 scripts/gated_flops.py $(SYNTH_NETLISTS)$(LEVELS_ARG)
check-gated-flops-fails:
	$(call expect_failure,gated_flops_bad,python3 scripts/gated_flops.py \
	  --top $(BAD_CLOCKS)/dtsp_top.v --slice $(BAD_CLOCKS)/dtsp_slice.v,regional share)

# Slice utilization
slice-utilization:
	python3 scripts/slice_utilization.py $(SLICE_DEF)$(LEVELS_ARG)
slice-utilization-placed:
	python3 scripts/slice_utilization.py $(SLICE)/$(PLACED_STAGE).def$(LEVELS_ARG)
check-slice-utilization-fails:
	$(call expect_failure,slice_utilization_bad,python3 scripts/slice_utilization.py \
	  tests/cases/slice_utilization_bad/dtsp_slice.def,outside 52%)

# Netlists and estimated parasitics of placed levels, for the -placed targets
placed-parasitics:
	@mkdir -p $(PLACED)
	for level in $(SLICE_LEVEL) $(TOP_LEVEL); do \
	  LEVEL=$$level OUT_DIR=$(PLACED)/$$level DATABASE=$(BUILD)/$$level/$(PLACED_STAGE).odb \
	  SLICE_ABSTRACT=$(SLICE)/abstract RC_FILE=$(RC_FILE) $(LEVELS_ENV)\
	  $(TIMING_SESSION) scripts/placed_parasitics.tcl > $(PLACED)/$$level.log 2>&1 || \
	  { tail -5 $(PLACED)/$$level.log; exit 1; }; \
	done

# Trunk report and flat timing
GRADE_SDC       := --sdc $(TOP_FUNC_SDC)
FLAT_SDC        := --func-sdc $(TOP_FUNC_SDC) --shift-sdc $(TOP_SHIFT_SDC)

trunk-report:
	python3 scripts/trunk_report --timer "$(TIMING_SESSION)" $(FINAL_TIMING) $(GRADE_SDC) --out $(CHECKS)/trunk
trunk-report-placed: placed-parasitics
	python3 scripts/trunk_report --timer "$(TIMING_SESSION)" $(PLACED_TIMING) $(GRADE_SDC) \
	  --out $(CHECKS)/trunk_placed

# The bad trunk has no SRAM macro, so the count of their clock pins must
# fail as well as the entry spread.
check-trunk-report-fails:
	$(call expect_failure,trunk_report_bad,python3 scripts/trunk_report --timer "$(TIMING_SESSION)" \
	  $(BAD_TIMING) --sdc $(BAD_CLOCKS)/dtsp_top.func.sdc --out $(CHECKS)/trunk_bad,entry spread)
	@grep -q '0 SRAM macro clock pins found, expected 18' $(CHECKS)/trunk_report_bad.log || \
	  { echo "check-trunk-report-fails: the missing macro clock pins were not reported"; exit 1; }
	@grep -q '^miss: no local enable path at slow for .*u_transport_gate.u_cell_region_3' $(CHECKS)/trunk_report_bad.log || \
	  { echo "check-trunk-report-fails: the missing local gates were not reported"; exit 1; }

flat-timing:
	python3 scripts/flat_timing --timer "$(TIMING_SESSION)" $(FINAL_TIMING) $(FLAT_SDC) --out $(CHECKS)/flat
flat-timing-placed: placed-parasitics
	python3 scripts/flat_timing --timer "$(TIMING_SESSION)" $(PLACED_TIMING) $(FLAT_SDC) --out $(CHECKS)/flat_placed
check-flat-timing-fails:
	$(call expect_failure,flat_timing_bad,python3 scripts/flat_timing --timer "$(TIMING_SESSION)" \
	  $(BAD_TIMING) --func-sdc $(BAD_CLOCKS)/dtsp_top.func.sdc --shift-sdc $(BAD_CLOCKS)/dtsp_top.shift.sdc \
	  --out $(CHECKS)/flat_bad,func slow setup)

# Known risks of the specification: the enable paths stand in the trunk
# report, the buses along the strip and the banks' read-modify-write in
# reports of their own. Their bad cases cut a copy of the final netlists
# and read the sign-off parasitics, which CI does not build, so they run
# with risk-report-fails and stay out of own-checks-fail.
RISK            := $(CHECKS)/risk
TOP_DEF         ?= $(TOP)/final/$(TOP_LEVEL).def
BAD_BUS         := tests/cases/bus_report_bad/cut_acq_valid.sed
BAD_BANK        := tests/cases/bank_report_bad/cut_read_bit.sed
# The bus case finds the far slice by its module, which a derivative names
# in a copy of the script.
BAD_BUS_SED     := $(if $(DERIVATIVE),$(RISK)/bad/$(notdir $(BAD_BUS)),$(BAD_BUS))

.PHONY: risk-report risk-report-fails bus-report bank-report check-bus-report-fails check-bank-report-fails
own-checks: bus-report bank-report

risk-report: trunk-report bus-report bank-report
risk-report-fails: check-trunk-report-fails check-bus-report-fails check-bank-report-fails
bus-report:
	@mkdir -p $(RISK)
	python3 scripts/bus_report --timer "$(TIMING_SESSION)" $(FINAL_TIMING) $(GRADE_SDC) --def $(TOP_DEF) \
	  --out $(RISK)/bus | tee $(RISK)/bus_report.txt
bank-report:
	@mkdir -p $(RISK)
	python3 scripts/bank_report --timer "$(TIMING_SESSION)" $(FINAL_TIMING) $(GRADE_SDC) \
	  --out $(RISK)/bank | tee $(RISK)/bank_report.txt

check-bus-report-fails:
	@mkdir -p $(RISK)/bad
	$(if $(DERIVATIVE),sed 's/\<dtsp_slice\>/$(SLICE_LEVEL)/' $(BAD_BUS) > $(BAD_BUS_SED))
	sed -f $(BAD_BUS_SED) $(TOP_NETLIST) > $(RISK)/bad/dtsp_top.v
	@if cmp -s $(TOP_NETLIST) $(RISK)/bad/dtsp_top.v; then \
	  echo "check-bus-report-fails: $(BAD_BUS) changed nothing"; exit 1; fi
	$(call expect_failure,risk/bus_report_bad,python3 scripts/bus_report --timer "$(TIMING_SESSION)" \
	  $(subst $(TOP_NETLIST),$(RISK)/bad/dtsp_top.v,$(FINAL_TIMING)) $(GRADE_SDC) --def $(TOP_DEF) \
	  --out $(RISK)/bad/bus,u_slice_3/acq_valid is not connected)
check-bank-report-fails:
	@mkdir -p $(RISK)/bad
	sed -f $(BAD_BANK) $(SLICE_NETLIST) > $(RISK)/bad/dtsp_slice.v
	@if cmp -s $(SLICE_NETLIST) $(RISK)/bad/dtsp_slice.v; then \
	  echo "check-bank-report-fails: $(BAD_BANK) changed nothing"; exit 1; fi
	$(call expect_failure,risk/bank_report_bad,python3 scripts/bank_report --timer "$(TIMING_SESSION)" \
	  $(subst $(SLICE_NETLIST),$(RISK)/bad/dtsp_slice.v,$(FINAL_TIMING)) $(GRADE_SDC) \
	  --out $(RISK)/bad/bank,A_DOUT\[17\] reaches no capture flop)

# Idle power
POWER_SIM       := $(call four_state_sim,dtsp_tb power_dump)
# The runs without parasitics take the bench of the design file as well
IDLE_DESIGN     := $(if $(DERIVATIVE),$(check_space)--design $(TOP_DESIGN))
idle-power:
	python3 scripts/idle_power --simulator "$(POWER_SIM)" --timer "$(TIMING_SESSION)" \
	  --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) \
	  --top-spef $(call spef,$(TOP_SIGNOFF),typ_1p20V_25C) --slice-spef $(call spef,$(SLICE_SIGNOFF),typ_1p20V_25C) \
	  --design $(TOP_DESIGN) $(GRADE_SDC) \
	  --out $(CHECKS)/idle_power/final
idle-power-synth:
	python3 scripts/idle_power --simulator "$(POWER_SIM)" --timer "$(TIMING_SESSION)" $(SYNTH_NETLISTS) \
	  $(GRADE_SDC) --ideal-clocks --out $(CHECKS)/idle_power/synth$(IDLE_DESIGN)

# The estimate uses one wire model at every corner, so its slow file
# serves for the typical corner.
idle-power-placed: placed-parasitics
	python3 scripts/idle_power --simulator "$(POWER_SIM)" --timer "$(TIMING_SESSION)" $(PLACED_NETLISTS) \
	  --top-spef $(PLACED)/$(TOP_LEVEL)/estimated_slow.spef --slice-spef $(PLACED)/$(SLICE_LEVEL)/estimated_slow.spef \
	  $(GRADE_SDC) --out $(CHECKS)/idle_power/placed$(IDLE_DESIGN)

# The sed script ties every regional enable high in a copy of the
# synthesized top, so that all regions run through the idle window. The
# constraints without clk_core leave the workload without a period.
check-idle-power-fails:
	@mkdir -p $(CHECKS)/idle_power/bad
	sed -f tests/cases/idle_power_bad/regions_always_on.sed $(TOP)/synth/$(TOP_LEVEL).v \
	  > $(CHECKS)/idle_power/bad/dtsp_top.v
	$(call expect_failure,idle_power_bad,python3 scripts/idle_power --simulator "$(POWER_SIM)" \
	  --timer "$(TIMING_SESSION)" --top $(CHECKS)/idle_power/bad/dtsp_top.v \
	  --slice $(SLICE)/synth/$(SLICE_LEVEL).v $(GRADE_SDC) --ideal-clocks \
	  --out $(CHECKS)/idle_power/bad/run$(IDLE_DESIGN),regional clocks run)
	$(call expect_failure,idle_power_period_bad,python3 scripts/idle_power --simulator "$(POWER_SIM)" \
	  --timer "$(TIMING_SESSION)" $(SYNTH_NETLISTS) --sdc tests/cases/idle_power_bad/no_core_clock.sdc \
	  --ideal-clocks --out $(CHECKS)/idle_power/bad/period$(IDLE_DESIGN),no clk_core clock in)

# Power breakdown
#
# Each level's sign-off power is run again on the workload as a whole and in
# its idle, acquisition and decode windows, and split by group and unit. The
# layout and sign-off runs are those of POWER_BUILD. A build of an earlier
# commit is read with that commit's sources, which POWER_COMMIT exports next
# to the tables. POWER_FLAGS=--reuse takes a power run again where nothing
# that it read has changed.
POWER_BUILD     ?= $(BUILD)
POWER_OUT       ?= $(POWER_BUILD)/power_breakdown$(DESIGN_SUFFIX)$(GRADE_SUFFIX)
POWER_COMMIT    ?=
POWER_SOURCES   ?= $(if $(POWER_COMMIT),$(POWER_OUT)/sources,.)
POWER_SESSION   ?= openroad -no_splash -no_init -threads 1 -exit
POWER_FLAGS     ?=
POWER_BREAKDOWN  = python3 scripts/power_breakdown --build $(POWER_BUILD) --sources $(POWER_SOURCES) \
                   --session "$(POWER_SESSION)" $(POWER_FLAGS)

power-breakdown:
	$(if $(POWER_COMMIT),rm -rf $(POWER_SOURCES) && mkdir -p $(POWER_SOURCES) && \
	  git archive $(POWER_COMMIT) | tar -x -C $(POWER_SOURCES))
	$(POWER_BREAKDOWN) --config signoff/$(SLICE_SIGNOFF).toml \
	  --simulator "$(call four_state_sim,dtsp_slice_tb power_marks)" --out $(POWER_OUT)/$(SLICE_LEVEL)
	$(POWER_BREAKDOWN) --config signoff/$(TOP_SIGNOFF).toml \
	  --simulator "$(call four_state_sim,dtsp_tb power_marks)" --out $(POWER_OUT)/$(TOP_LEVEL)

# The bad windows name a FIGURE that the bench never prints, which the top's
# RTL run shows before any power run starts.
check-power-breakdown-fails:
	$(call expect_failure,power_breakdown_bad,$(POWER_BREAKDOWN) --config signoff/$(TOP_SIGNOFF).toml \
	  --simulator "$(call four_state_sim,dtsp_tb power_marks)" \
	  --windows tests/cases/power_breakdown_bad/windows.txt --out $(CHECKS)/power_breakdown_bad,no FIGURE profile_end_ns)

# Scan shift
SCAN_SIM        := $(call four_state_sim,scan_shift_tb)
SLICE_ORDER     ?= $(SLICE)/reports/3_scan.order.tsv
TOP_ORDER       ?= $(TOP)/reports/3_scan.order.tsv
BAD_SCAN        := tests/cases/scan_shift_bad/swap_two_flops.sed

# Both levels run, and the target fails if either did.
scan-shift:
	status=0; \
	python3 scripts/scan_shift --simulator "$(SCAN_SIM)" --slice $(SLICE_NETLIST) $(SLICE_ORDER) \
	  --out $(CHECKS)/scan_shift/$(SLICE_LEVEL)$(LEVELS_ARG) || status=1; \
	python3 scripts/scan_shift --simulator "$(SCAN_SIM)" --slice $(SLICE_NETLIST) $(SLICE_ORDER) \
	  --top $(TOP_NETLIST) $(TOP_ORDER) --out $(CHECKS)/scan_shift/$(TOP_LEVEL)$(LEVELS_ARG) || status=1; \
	exit $$status

# The sed script exchanges the places of two neighbouring flops of one slice
# chain, which leaves the chain's length and its flush unchanged.
check-scan-shift-fails: $(SLICE)/final/$(SLICE_LEVEL).gds
	@mkdir -p $(CHECKS)/scan_shift/bad
	sed -f $(BAD_SCAN) $(SLICE_NETLIST) > $(CHECKS)/scan_shift/bad/dtsp_slice.v
	@if cmp -s $(SLICE_NETLIST) $(CHECKS)/scan_shift/bad/dtsp_slice.v; then \
	  echo "check-scan-shift-fails: $(BAD_SCAN) changed nothing"; exit 1; fi
	$(call expect_failure,scan_shift_bad,python3 scripts/scan_shift --simulator "$(SCAN_SIM)" \
	  --slice $(CHECKS)/scan_shift/bad/dtsp_slice.v $(SLICE_ORDER) --out $(CHECKS)/scan_shift/bad/run$(LEVELS_ARG),differ from the order)

# TopMetal2 spacing and clearance
PYTHON_EXE      ?= python3
KIT_LAYER_MAP   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TM2_SPACING     := $(PYTHON_EXE) scripts/tm2_spacing.py --layer-map $(KIT_LAYER_MAP)
TM2_CASES       := $(CHECKS)/tm2_spacing
tm2-spacing:
	$(TM2_SPACING) $(SLICE)/final/$(SLICE_LEVEL).gds $(TOP_GDS)

# The generated lines hold two TM2.bR violations among pairs that each miss
# a limit of the rule, and those near misses alone must pass. The clearance
# case draws only a pin and a label on TopMetal2, so that rule fires alone.
check-tm2-spacing-fails:
	@mkdir -p $(TM2_CASES)
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad/make_layouts.py $(TM2_CASES)
	$(TM2_SPACING) --allow-topmetal2 $(TM2_CASES)/near_misses.gds
	$(call expect_failure,tm2_spacing_bad,$(TM2_SPACING) --allow-topmetal2 $(TM2_CASES)/lines.gds,: 2 TM2.bR violations)
	$(call expect_failure,tm2_clearance_bad,$(TM2_SPACING) $(TM2_CASES)/clearance.gds,: 2 shapes on TopMetal2)
	@if grep -q 'TM2.bR violation' $(CHECKS)/tm2_clearance_bad.log; then \
	  echo "check-tm2-spacing-fails: the clearance case also broke TM2.bR"; exit 1; fi

# Spare cells and block outlines
SPARES_DIR      := $(CHECKS)/spares
OUTLINE_CASES   := $(CHECKS)/outline_bad
# $(call check_outline,GDS_AND_LEF_WITHOUT_SUFFIX,TOP)
check_outline    = $(KLAYOUT) -zz -r scripts/check_outline.py -rd gds=$(1).gds -rd lef=$(1).lef -rd top=$(2)

# The reach is the one the floorplan plans its spare groups for.
SPARE_REACH      = $(shell sed -n 's/^set spare_reach *//p' flow/settings/common.tcl)
spare-report:
	@test -n "$(SPARE_REACH)" || { echo "spare-report: no spare_reach in flow/settings/common.tcl"; exit 1; }
	@mkdir -p $(SPARES_DIR)
	status=0; \
	python3 scripts/spare_report.py --max-distance $(SPARE_REACH) --plan $(SLICE)/floorplan/plan.json \
	  $(SLICE)/final/$(SLICE_LEVEL).def | tee $(SPARES_DIR)/$(SLICE_LEVEL).txt || status=1; \
	python3 scripts/spare_report.py --max-distance $(SPARE_REACH) --plan $(BUILD)/$(TOP_LEVEL)/floorplan/plan.json \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) $(TOP)/final/$(TOP_LEVEL).def | tee $(SPARES_DIR)/$(TOP_LEVEL).txt || status=1; \
	exit $$status

# The good group of the bad case must raise nothing, and each of the three
# faults of the other group must be reported.
check-spare-report-fails:
	$(call expect_failure,spares_bad,python3 scripts/spare_report.py tests/cases/spares_bad/dtsp_slice.def,tie net spare_g00_tie_0_net has 9 loads)
	@grep -q 'spare_g00_buf_0 is PLACED' $(CHECKS)/spares_bad.log || \
	  { echo "check-spare-report-fails: the unfixed spare was not reported"; exit 1; }
	@grep -q 'spare output spare_g00_nand2_0/Y drives' $(CHECKS)/spares_bad.log || \
	  { echo "check-spare-report-fails: the connected spare output was not reported"; exit 1; }
	@if grep 'FAIL.*spare_g01' $(CHECKS)/spares_bad.log; then \
	  echo "check-spare-report-fails: the correct group was refused"; exit 1; fi
	$(call expect_failure,spares_used_bad,python3 scripts/spare_report.py --used tests/cases/spares_bad/used.tsv \
	  tests/cases/spares_bad/dtsp_slice.def,spare_g01_mux2_0 is still tied off)
	@grep -q 'spare_g02_inv_0 is not in the layout' $(CHECKS)/spares_used_bad.log || \
	  { echo "check-spare-report-fails: the used spare missing from the layout was not reported"; exit 1; }
	$(call expect_failure,spares_trunk_bad,python3 scripts/spare_report.py tests/cases/spares_bad/dtsp_top.def,spare_g01 is [0-9.]* um from trunk_tap_0_pad_net2)
	@if grep 'FAIL.*spare_g0[02]' $(CHECKS)/spares_trunk_bad.log; then \
	  echo "check-spare-report-fails: a group with an allowed clock net near it was refused"; exit 1; fi

# A copy of the placed slice in the session alone, with one spare moved, one
# lost, one input rewired and one output connected. The stages' own check
# must report all four.
check-spare-stage-fails: $(SLICE)/3_scan.odb
	$(call expect_failure,spare_stage_bad,$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) \
	  $(call run_layout_check,tests/cases/spare_stage_bad/alter.tcl,$(CHECKS)/spare_stage_bad.session.log) \
	  || { cat $(CHECKS)/spare_stage_bad.session.log; false; },spare_g00_nand2_0 moved)
	@for fault in 'spare_g01_inv_1 lost' 'spare_g02_nor2_0/A on' 'spare_g03_buf_0/X on'; do \
	  grep -q "$$fault" $(CHECKS)/spare_stage_bad.log || \
	    { echo "check-spare-stage-fails: '$$fault' was not reported"; exit 1; }; \
	done

# The generator writes a case inside its outline, which must pass, and one
# with a shape and a label beyond it.
check-outline-fails:
	@mkdir -p $(OUTLINE_CASES)
	$(KLAYOUT) -zz -r tests/cases/outline_bad/make_case.py -rd out=$(OUTLINE_CASES)
	$(call check_outline,$(OUTLINE_CASES)/inside,outline_case)
	$(call expect_failure,outline_bad,$(call check_outline,$(OUTLINE_CASES)/outside,outline_case),0.200 um out)
	@grep -q 'labels outside' $(CHECKS)/outline_bad.log || \
	  { echo "check-outline-fails: the label outside was not reported"; exit 1; }

# Release 1.2 outline and pins
#
# The derivative's outline is fixed at its own RTL freeze, when its tables
# are written with --write from the final DEFs of the freeze. Until then
# each level is held to the outline and pins that its flow settings give,
# and the check says that it is not frozen.
FROZEN_OUTLINE  := tests/cases/outline_release_1_2
FROZEN_TABLES   := $(if $(DERIVATIVE),tests/cases/outline_$(DESIGN)_freeze,$(FROZEN_OUTLINE))
FROZEN_CASES    := $(CHECKS)/frozen_outline
CHECK_FROZEN    := python3 scripts/check_frozen_outline.py
frozen_settings  = $(if $(DERIVATIVE),$(check_space)--settings $(1) --build $(BUILD))
frozen-outline:
	status=0; \
	$(CHECK_FROZEN)$(call frozen_settings,$(SLICE_LEVEL)) $(FROZEN_TABLES)/$(SLICE_LEVEL).tsv $(SLICE)/final/$(SLICE_LEVEL).def || status=1; \
	$(CHECK_FROZEN)$(call frozen_settings,$(TOP_LEVEL)) $(FROZEN_TABLES)/$(TOP_LEVEL).tsv $(TOP)/final/$(TOP_LEVEL).def || status=1; \
	exit $$status

# The small case must pass as written, and fail with one pin moved by a
# track and with the die grown by a row.
check-frozen-outline-fails:
	@mkdir -p $(FROZEN_CASES)
	$(CHECK_FROZEN) $(FROZEN_OUTLINE)/outline_case.tsv $(FROZEN_OUTLINE)/outline_case.def
	@for change in pin_moved die_grown; do \
	  sed -f $(FROZEN_OUTLINE)/$$change.sed $(FROZEN_OUTLINE)/outline_case.def > $(FROZEN_CASES)/$$change.def; \
	  if cmp -s $(FROZEN_OUTLINE)/outline_case.def $(FROZEN_CASES)/$$change.def; then \
	    echo "check-frozen-outline-fails: $$change.sed changed nothing"; exit 1; fi; \
	done
	$(call expect_failure,frozen_outline_pin_bad,$(CHECK_FROZEN) $(FROZEN_OUTLINE)/outline_case.tsv \
	  $(FROZEN_CASES)/pin_moved.def,pin acq_code moved by (0.000, 0.420) um)
	$(call expect_failure,frozen_outline_die_bad,$(CHECK_FROZEN) $(FROZEN_OUTLINE)/outline_case.tsv \
	  $(FROZEN_CASES)/die_grown.def,die is 20.16 x 18.9 um at (0, 0))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from their sources to GDS once, the sign-off command on each
# level at both grades (the top's run reading the slice's run of its grade),
# the project's own checks at both grades with the bad cases that need them,
# the assertion runs and proof of the two-cycle reads, and the hand-off
# views. Every step runs; the target fails if any did. With DESIGN=dtsp8k
# the same runs take the derivative's levels, less the late-wake and idle
# clock cases of the local gates, whose checkers are bound to the 16,384-bin
# levels and run on that design's benches.
# SIGNOFF_FLAGS=--record renews the run records as the runs go.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) slice top || status=1; \
	signoff run signoff/$(SLICE_LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(SLICE_LEVEL)_100mhz.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_LEVEL)_100mhz.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks GRADE=100mhz || status=1; \
	$(MAKE) read-assertions read-proof || status=1; \
	$(if $(DERIVATIVE),,$(MAKE) gate-wake-late gate-idle-clocks || status=1;) \
	$(MAKE) -k risk-report-fails || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every check of a landing, ending with the line 'N passed, N failed'.
.PHONY: ci
ci:
	scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Slice flow through global placement and its equivalence, for CI
# ----------------------------------------------------------------------------

# The stitched and globally placed slice is checked under sign-off's
# functional constraints, and the logs of its stages are searched for
# constraints that match nothing and supply pins off the grid. Its netlist
# is then proved equal to the RTL with scan_en and test_mode held at 0.
CI_STAGE        := 3_scan
CI_STAGES       := 1_floorplan 1_scan 2_pdn 2_spares 3_global_place 3_scan
CI_CHECK        := $(SLICE)/reports/$(CI_STAGE).check.rpt
CI_CHECK_LOG    := $(SLICE)/logs/$(CI_STAGE)_check.log
CI_NETLIST      := $(SLICE)/equivalence/$(SLICE_LEVEL).no_scan_out.v
CI_REFERENCE    := $(SLICE)/equivalence/reference.v
CI_CLOCKS       := clk_core
CI_CONSTANTS    := scan_en=0 test_mode=0
CI_SCAN_OUTPUTS := scan_out
BAD_STAGE_CHECK := tests/cases/stage_check_bad
BAD_NETLIST     := tests/cases/equivalence_bad/nand_to_nor.sed

.PHONY: ci-slice-flow ci-slice-equivalence check-stage-fails check-equivalence-fails

ci-slice-flow: $(SLICE)/$(CI_STAGE).odb
	$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) STAGE=$(CI_STAGE) REPORT=$(CI_CHECK) \
	  $(call run_layout_check,scripts/check_placed.tcl,$(CI_CHECK_LOG))
	@grep -h '^check_placed' $(CI_CHECK_LOG)
	python3 scripts/check_stage.py $(SLICE) --stages $(CI_STAGES) --setup-report $(CI_CHECK) \
	  --logs $(CI_CHECK_LOG)

# Both netlists leave out fill and tap cells, and the second one the scan
# outputs too.
$(CI_NETLIST): $(SLICE)/$(CI_STAGE).odb scripts/write_placed_netlist.tcl $(call settings_files,$(SLICE_LEVEL))
	@mkdir -p $(@D)
	$(call LAYOUT_ENV,$(SLICE_LEVEL),$(SLICE_SDC)) STAGE=$(CI_STAGE) OUT_DIR=$(@D) \
	  $(call run_layout_check,scripts/write_placed_netlist.tcl,$(SLICE)/logs/$(CI_STAGE)_netlist.log)

$(CI_REFERENCE): $(RTL_FILES) tools/tools.mk
	@mkdir -p $(@D)
	$(call write_reference,$(SLICE_LEVEL),$(@D),$(RTL_FILES),$(SLOW_LIBERTY),$(CI_SCAN_OUTPUTS),$(SYNTH_DEFINES))

ci-slice-equivalence: $(CI_NETLIST) $(CI_REFERENCE) $(SLICE)/synth/$(SLICE_LEVEL).v
	$(call write_equivalence_job,$(SLICE),equivalence,equivalence,equivalence/$(notdir $(CI_NETLIST)),$(SLICE_LEVEL),$(SLOW_LIBERTY),$(CI_CLOCKS),$(CI_CONSTANTS))
	$(call run_equivalence_job,$(SLICE),equivalence)

# The bad constraints name a port that the slice lacks and take the output
# budget off corr_valid. Both faults must be reported.
check-stage-fails: $(SLICE)/$(CI_STAGE).odb
	@mkdir -p $(CHECKS)/stage_check_bad
	$(call LAYOUT_ENV,dtsp_slice,$(BAD_STAGE_CHECK)/dtsp_slice.func.sdc) STAGE=$(CI_STAGE) \
	  REPORT=$(CHECKS)/stage_check_bad/check.rpt \
	  $(call run_layout_check,scripts/check_placed.tcl,$(CHECKS)/stage_check_bad/check.log)
	$(call expect_failure,stage_check_bad,python3 scripts/check_stage.py $(SLICE) --stages $(CI_STAGES) \
	  --setup-report $(CHECKS)/stage_check_bad/check.rpt --logs $(CHECKS)/stage_check_bad/check.log,object that does not exist)
	@grep -q 'unconstrained endpoint' $(CHECKS)/stage_check_bad.log || \
	  { echo "check-stage-fails: the unconstrained output was not reported"; exit 1; }

# The changed copy must end as not equivalent (exit 1). No answer (exit 2)
# fails this target too.
check-equivalence-fails: $(CI_NETLIST) $(CI_REFERENCE) $(SLICE)/synth/dtsp_slice.v
	@mkdir -p $(SLICE)/equivalence_bad
	sed -f $(BAD_NETLIST) $(CI_NETLIST) > $(SLICE)/equivalence_bad/dtsp_slice.v
	@if cmp -s $(CI_NETLIST) $(SLICE)/equivalence_bad/dtsp_slice.v; then \
	  echo "check-equivalence-fails: $(BAD_NETLIST) changed nothing"; exit 1; fi
	$(call write_equivalence_job,$(SLICE),equivalence_bad,equivalence,equivalence_bad/dtsp_slice.v,dtsp_slice,$(SLOW_LIBERTY),$(CI_CLOCKS),$(CI_CONSTANTS))
	@status=0; ( $(call run_equivalence_job,$(SLICE),equivalence_bad) ) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-equivalence-fails: exit $$status, where 1 (not equivalent) is expected"; exit 1; \
	fi; \
	echo "check-equivalence-fails: the changed netlist was refused, as it must be"

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------

# Each mutant that sign-off left alive is applied to a copy of the RTL under
# build/mutant_proofs and proved against the reference of the unchanged RTL.
# The script calls the two targets below for each copy and unit, with UNIT,
# PROOF_DIR and PROOF_RTL set, and reads the checker's exit code from
# PROOF_DIR/equivalence/exit_code. The top is compared flat, so that a mutant
# of one slice instance is seen. A unit named with _model takes each SRAM
# macro as its behaviour around a boxed array and starts from a reset, so
# that only real array accesses are compared in place of the macro pins.
MUTANT_PROOFS   := $(BUILD)/mutant_proofs
MUTANT_LIST     := tests/cases/mutants/surviving.tsv
BAD_MUTANT_LIST := tests/cases/mutants/bad.tsv
MUTANT_COMMANDS := --synthesize "$(MAKE) -s --no-print-directory mutant-synthesis" \
                   --prove "$(MAKE) -s --no-print-directory mutant-equivalence"
MACRO_MODEL     := tests/cases/mutants/sram_array.sv tests/cases/mutants/sram_macro_model.sv
UNIT_CONSTANTS  := scan_en=0 test_mode=0

unit_top         = $(patsubst %_model,%,$(UNIT))
unit_model       = $(filter %_model,$(UNIT))
unit_slice       = $(filter dtsp_slice,$(unit_top))
# A model unit flattens the macros that the read exceptions name, so the slice's
# model takes its clock alone.
unit_sdc         = $(if $(unit_slice),$(if $(unit_model),tests/cases/mutants/model_clock.sdc,$(SLICE_SDC)),$(TOP_SDC))
unit_clocks      = $(if $(unit_slice),clk_core,clk_core clk_host clk_ring)
unit_resets      = $(if $(unit_slice),rst_core_n,rst_core_n rst_host_n rst_ring_n)
unit_liberty     = $(if $(unit_model),$(filter %sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBERTY)),$(SLOW_LIBERTY))
unit_lef         = $(if $(unit_model),$(filter-out %RM_IHPSG13_1P_2048x64_c2_bm_bist.lef,$(LEF_FILES)),$(LEF_FILES))

.PHONY: mutant-proofs check-mutant-proofs-fails mutant-synthesis mutant-equivalence

mutant-proofs:
	python3 scripts/mutant_proofs $(MUTANT_COMMANDS) --jobs 2 --out $(MUTANT_PROOFS) $(MUTANT_LIST)

# The bad list claims that a NAND made a NOR in the read request is
# equivalent, which the script must refuse.
check-mutant-proofs-fails:
	$(call expect_failure,mutant_proofs_bad,python3 scripts/mutant_proofs $(MUTANT_COMMANDS) \
	  --out $(CHECKS)/mutant_proofs_bad $(BAD_MUTANT_LIST),nand_to_nor: different where equivalent is expected)

mutant-synthesis:
	@mkdir -p $(PROOF_DIR)/synth
	$(call run_synthesis,$(unit_top),$(PROOF_DIR)/synth,$(unit_sdc),$(if $(unit_model),sram_array),$(if $(unit_model),$(MACRO_MODEL)) $(PROOF_RTL),$(unit_liberty),$(unit_lef),$(unit_resets))

mutant-equivalence:
	@mkdir -p $(PROOF_DIR)/equivalence
	$(call write_equivalence_job,$(PROOF_DIR),equivalence,golden,synth/$(unit_top).v,$(unit_top),$(unit_liberty),$(unit_clocks),$(UNIT_CONSTANTS),$(if $(unit_model),$(addsuffix =0,$(unit_resets))))
	$(call record_equivalence_job,$(PROOF_DIR),equivalence)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's views are built into build/views/LEVEL from its final
# database and GDS and from the sign-off parasitics of that same layout.
# They follow those files by content, through a sum taken on every call,
# so that nothing here rebuilds a level or writes into its folders. The
# target then reads every view back and checks the committed pin order.
VIEWS_DIR       ?= $(BUILD)/views$(DESIGN_SUFFIX)
VIEW_WORK       := $(VIEWS_DIR)/work
VIEW_CORNERS    := slow typ fast
VIEW_MODES      := func shift
corner_slow     := slow_1p08V_125C
corner_typ      := typ_1p20V_25C
corner_fast     := fast_1p32V_m40C
# A derivative's constraints source those of its shared level, which are
# handed over with them.
view_sdc         = $(filter-out %.flow.sdc,$(wildcard constraints/$(1).*.sdc \
                   $(if $(DERIVATIVE),constraints/$(call shared_level,$(1)).*.sdc)))
# A level's layout and sign-off folders; the top's may be those of its metal
# change (TOP and TOP_SIGNOFF given on the command line).
level_path       = $(if $(filter $(TOP_LEVEL),$(1)),$(TOP),$(BUILD)/$(1))
signoff_name     = $(if $(filter $(TOP_LEVEL),$(1)),$(TOP_SIGNOFF),$(1))
PIN_ORDER_DOC   := doc/pin_order$(DESIGN_SUFFIX).rst
PIN_ORDER_ARGS  := $(if $(DERIVATIVE),$(check_space)--sdc constraints/$(TOP_LEVEL).func.sdc \
                   --shift-sdc constraints/$(TOP_LEVEL).shift.sdc --config signoff/$(TOP_LEVEL).toml)
view_inputs      = $(call level_path,$(1))/7_final.odb $(call level_path,$(1))/final/$(1).def \
                   $(call level_path,$(1))/final/$(1).gds $(SIGNOFF_DIR)/$(call signoff_name,$(1))/layout/final.def \
                   $(SLICE_VIEWS_ONLY) \
                   $(foreach corner,$(VIEW_CORNERS),$(call spef,$(call signoff_name,$(1)),$(corner_$(corner))))
VIEW_ENV         = LEVEL=$(1) LEVEL_DIR=$(call level_path,$(1)) SDC_FILE=constraints/$(1).func.sdc RC_FILE=$(RC_FILE) \
                   SLICE_DIR=$(SLICE) VIEW_DIR=$(VIEWS_DIR)/$(1) WORK_DIR=$(VIEW_WORK)/$(1)

# $(call write_views,LEVEL,CORNER,VIEWS)
write_views      = $(VIEW_ENV) CORNERS=$(2) VIEWS="$(3)" SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
                   $(call run_layout,flow/views.tcl,$(VIEW_WORK)/$(1)/views_$(2).log) && \
                   grep -h '^views:' $(VIEW_WORK)/$(1)/views_$(2).log

# The parasitics are taken from sign-off only where its layout is this one.
# $(call start_views,LEVEL)
define start_views
	@cmp -s $(SIGNOFF_DIR)/$(call signoff_name,$(1))/layout/final.def $(call level_path,$(1))/final/$(1).def || \
	  { echo "views: the sign-off parasitics of $(1) are of another layout, so sign-off must run again"; exit 1; }
	rm -rf $(VIEWS_DIR)/$(1) $(VIEW_WORK)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/sdc $(VIEW_WORK)/$(1)
	cp $(call level_path,$(1))/final/$(1).gds $(VIEWS_DIR)/$(1)/
	cp $(call view_sdc,$(1)) $(VIEWS_DIR)/$(1)/sdc/
	$(foreach corner,$(VIEW_CORNERS),cp $(call spef,$(call signoff_name,$(1)),$(corner_$(corner))) \
	  $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef;)
endef

# $(call view_manifest,LEVEL)
define view_manifest
	cd $(VIEWS_DIR)/$(1) && find . -type f ! -name manifest.tsv -printf '%P\n' | sort | \
	  while read -r file; do \
	    printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -c1-64)"; \
	  done > manifest.tsv
endef

# $(call view_sum,LEVEL)
define view_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(call view_inputs,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEW_WORK)/$(SLICE_LEVEL).sum: flow/views.tcl $(call settings_files,$(SLICE_LEVEL)) $(FLOW_COMMON) \
                             $(call view_sdc,$(SLICE_LEVEL)) FORCE
	$(call view_sum,$(SLICE_LEVEL))
$(VIEW_WORK)/$(TOP_LEVEL).sum: flow/views.tcl $(call settings_files,$(TOP_LEVEL)) $(FLOW_COMMON) \
                           $(call view_sdc,$(TOP_LEVEL)) FORCE
	$(call view_sum,$(TOP_LEVEL))

# The slice's abstract and timing views are the ones the top was built on.
$(VIEWS_DIR)/$(SLICE_LEVEL)/manifest.tsv: $(VIEW_WORK)/$(SLICE_LEVEL).sum
	$(call start_views,$(SLICE_LEVEL))
	cp $(SLICE_VIEWS_ONLY) $(VIEWS_DIR)/$(SLICE_LEVEL)/
	$(call write_views,$(SLICE_LEVEL),slow,netlist)
	$(call view_manifest,$(SLICE_LEVEL))

# One session for each corner, as for the slice's views.
$(VIEWS_DIR)/$(TOP_LEVEL)/manifest.tsv: $(VIEW_WORK)/$(TOP_LEVEL).sum
	$(call start_views,$(TOP_LEVEL))
	$(call write_views,$(TOP_LEVEL),slow,netlist timing abstract)
	$(call write_views,$(TOP_LEVEL),typ,timing)
	$(call write_views,$(TOP_LEVEL),fast,timing)
	$(call view_manifest,$(TOP_LEVEL))

# Every read-back runs, and the target fails if any failed. Each level's
# abstract and timing views are linked in a holder at each corner, its
# netlists are linked and annotated with each corner's parasitics, and its
# constraints of both modes are read once. Every shape of its GDS must lie
# inside the outline of its abstract.
.PHONY: views
views: $(VIEWS_DIR)/$(SLICE_LEVEL)/manifest.tsv $(VIEWS_DIR)/$(TOP_LEVEL)/manifest.tsv
	status=0; \
	for level in $(SLICE_LEVEL) $(TOP_LEVEL); do \
	  mkdir -p $(VIEW_WORK)/$$level/check; \
	  for corner in $(VIEW_CORNERS); do \
	    modes=; if [ $$corner = slow ]; then modes="$(VIEW_MODES)"; fi; \
	    for part in abstract netlist; do \
	      log=$(VIEW_WORK)/$$level/check/$${part}_$$corner.out; \
	      LEVEL=$$level PART=$$part CORNER=$$corner MODES="$$modes" VIEW_DIR=$(VIEWS_DIR)/$$level \
	        WORK_DIR=$(VIEW_WORK)/$$level/check SLICE_VIEW_DIR=$(VIEWS_DIR)/$(SLICE_LEVEL) \
	        $(LEVELS_ENV)$(TIMING_SESSION) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	      grep -h '^check_views' $$log || { tail -3 $$log; status=1; }; \
	    done; \
	  done; \
	  $(KLAYOUT) -zz -r scripts/check_gds.py -rd gds=$(VIEWS_DIR)/$$level/$$level.gds -rd top=$$level || status=1; \
	  $(call check_outline,$(VIEWS_DIR)/$$level/$$level,$$level) || status=1; \
	done; \
	python3 scripts/pin_order.py --def $(TOP)/final/$(TOP_LEVEL).def --out $(VIEWS_DIR)/pin_order.rst$(PIN_ORDER_ARGS) \
	  --check $(PIN_ORDER_DOC) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Register file unit bench
# ----------------------------------------------------------------------------

# The register file's own bench drives a set and a clear of a sticky bit
# into one edge, which no sequence at the ports can do. The simulator's
# verdict is its BENCH line.
REGFILE_DIR     := $(BUILD)/regfile_bench
REGFILE_FILES   := +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(addprefix $(RTL_DIR)/,dtsp_pkg.sv dtsp_sync.sv dtsp_clock_gate.sv dtsp_regfile.sv) \
                   tb/dtsp_tb_pkg.sv tb/dtsp_tb_regfile.sv

.PHONY: regfile-bench
regfile-bench:
	@mkdir -p $(REGFILE_DIR)
	printf '%s\n' $(REGFILE_FILES) > $(REGFILE_DIR)/files.f
	$(call run_simulation,$(REGFILE_DIR)/files.f,dtsp_tb_regfile,1) > $(REGFILE_DIR)/run.log 2>&1 || true
	@grep -h '^SUMMARY\|^BENCH' $(REGFILE_DIR)/run.log
	@grep -q '^BENCH PASS' $(REGFILE_DIR)/run.log

# ----------------------------------------------------------------------------
# Read-path checks
# ----------------------------------------------------------------------------

# Every SRAM read lands in its capture flop at the second edge after the
# macro's read edge, which the constraints give as a multicycle path. The
# path holds only while the macro takes no access in the cycle after a read,
# and the RTL asserts this. Both benches run every run of the grade's design
# file on the RTL, with the kit's SRAM model, and a run passes only where the
# simulator exits with 0, which a failed assertion prevents, and its last
# line is BENCH PASS.
READ_CHECKS     := $(BUILD)/read_paths$(DESIGN_SUFFIX)
READ_CASES      := tests/cases/read_paths
READ_PERIOD     := 10.0
READ_MODELS     := +define+FUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v$(if $(DERIVATIVE), $(KIT)/sg13g2_sram/verilog/$(SRAM_MACRO).v) \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# A derivative's design files name the defines of its RTL and bench
read_defines     = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                     print("".join(f"+define+{name}\n" for name in (design.get("defines") or []) + \
                                   (design["bench"].get("defines") or [])), end="")' $(1); 

# Writes the bench top, its file list with the RTL taken from RTL_FOLDER,
# and its runs, or only the one named.
# $(call read_bench_setup,DESIGN,RTL_FOLDER,OUT_DIR[,RUN])
define read_bench_setup
	@mkdir -p $(3)
	@python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
	  designs/$(1)_100mhz.json > $(3)/top.txt
	@{ printf '%s\n' $(READ_MODELS); \
	   $(if $(DERIVATIVE),$(call read_defines,designs/$(1)_100mhz.json))python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	     print("\n".join(design["files"] + design["bench"]["files"]))' designs/$(1)_100mhz.json | \
	   sed 's|^rtl/|$(2)/|'; } > $(3)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  designs/$(1)_100mhz.json $(if $(4),| grep -E '^\+test=$(4)( |$$)') > $(3)/runs.txt
endef

# Runs each folder's runs in turn, keeps each log as RUN.log and prints its
# verdict and time. It fails if any run failed.
# $(call read_bench_runs,OUT_DIRS)
read_bench_runs = status=0; \
                  for folder in $(1); do \
                    top=$$(cat $$folder/top.txt); \
                    while read -r run <&3; do \
                      name=$$(echo "$$run" | sed 's/^+test=\([a-z_0-9]*\).*/\1/'); \
                      start=$$(date +%s%N); \
                      exit_code=0; \
                      $(call four_state_sim,$$top) $$folder/files.f $$run +period_ns=$(READ_PERIOD) \
                        < /dev/null > $$folder/$$name.log 2>&1 || exit_code=$$?; \
                      tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
                      verdict=PASS; \
                      if [ $$exit_code -ne 0 ] || [ "$$(tail -1 $$folder/$$name.log)" != "BENCH PASS" ]; then \
                        verdict=FAIL; status=1; \
                      fi; \
                      printf '%-14s %-12s %s in %d.%d s, exit %d\n' $$top $$name $$verdict \
                        $$((tenths / 10)) $$((tenths % 10)) $$exit_code; \
                    done 3< $$folder/runs.txt; \
                  done; \
                  exit $$status

# The bad RTL must fail its run through the guarded assertion alone. The
# bench's own checks must still pass, and no other source line may report a
# failure. The assertion is found by its consequent in the unchanged RTL.
# $(call read_bad_case,NAME,SED_FILE,CHANGED_FILE,DESIGN,RUN,ASSERTING_FILE,CONSEQUENT)
define read_bad_case
	rm -rf $(READ_CHECKS)/$(1) && mkdir -p $(READ_CHECKS)/$(1)
	cp -r $(RTL_DIR) $(READ_CHECKS)/$(1)/rtl
	sed -f $(READ_CASES)/$(2) $(RTL_DIR)/$(3) > $(READ_CHECKS)/$(1)/rtl/$(3)
	@if cmp -s $(RTL_DIR)/$(3) $(READ_CHECKS)/$(1)/rtl/$(3); then \
	  echo "check-read-assertions-fails: $(2) changed nothing"; exit 1; fi
	$(call read_bench_setup,$(4),$(READ_CHECKS)/$(1)/rtl,$(READ_CHECKS)/$(1),$(5))
	@line=$$(awk '/assert property/ { start = NR } index($$0, "$(7)") { print start; exit }' $(RTL_DIR)/$(6)); \
	expected="$(6):$$line:"; \
	log=$(READ_CHECKS)/$(1)/$(5).log; \
	if ( $(call read_bench_runs,$(READ_CHECKS)/$(1)) ); then \
	  echo "$(1): the bad RTL passed"; exit 1; fi; \
	reported=$$({ grep -o '[A-Za-z0-9_]*\.sv:[0-9]*:' $$log || true; } | sort -u | tr '\n' ' '); \
	if [ -z "$$line" ] || [ "$$reported" != "$$expected " ]; then \
	  echo "$(1): failures reported at $$reported where only $$expected is expected"; exit 1; fi; \
	if [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	  grep -h '^SUMMARY' $$log; echo "$(1): the bench's own checks failed as well"; exit 1; fi; \
	echo "$(1): the assertion at $${expected%:} failed $$(grep -c "$$expected" $$log) times and nothing else failed, as it must be"
endef

.PHONY: read-assertions check-read-assertions-fails read-proof check-read-proof-fails

read-assertions:
	$(call read_bench_setup,$(SLICE_LEVEL),$(RTL_DIR),$(READ_CHECKS)/rtl/$(SLICE_LEVEL))
	$(call read_bench_setup,$(TOP_LEVEL),$(RTL_DIR),$(READ_CHECKS)/rtl/$(TOP_LEVEL))
	@$(call read_bench_runs,$(READ_CHECKS)/rtl/$(SLICE_LEVEL) $(READ_CHECKS)/rtl/$(TOP_LEVEL))

# The first case holds a bank enabled in the cycle after each of its reads.
# The second repeats a ring read of the offset store in its settle cycle,
# and the third reads each offset word on two bins in a row. The macro
# model's output changes only on a read, so the data stay right.
check-read-assertions-fails:
	$(call read_bad_case,bank_enable_held,bank_enable_held.sed,dtsp_accumulator.sv,$(SLICE_LEVEL),workload,dtsp_accumulator.sv,|=> !bank_enable[k])
	$(call read_bad_case,ring_read_twice,ring_read_twice.sed,dtsp_cal_store.sv,$(TOP_LEVEL),offsets,dtsp_cal_store.sv,|=> !macro_enable[macro])
	$(call read_bad_case,offset_read_twice,offset_read_twice.sed,dtsp_solve.sv,$(TOP_LEVEL),workload,dtsp_cal_store.sv,|=> !macro_enable[macro])

# The proof's file names the copy's path, so READ_PROOF stays where it is.
# Only a finished proof passes. A failed or undecided one fails the target.
READ_PROOF      := $(READ_CHECKS)/proof
READ_PROOF_BAD  := $(READ_CHECKS)/proof_bad
# The derivative's proof takes its banks' size and wrapper, and a copy of
# its file names the copy of the RTL in the derivative's own folder.
READ_SBY        := $(if $(DERIVATIVE),$(READ_PROOF)/read_schedule.sby,formal/read_schedule.sby)
read-proof:
	@mkdir -p $(READ_PROOF)
	sed -f formal/strip_assertions.sed $(RTL_DIR)/dtsp_accumulator.sv > $(READ_PROOF)/dtsp_accumulator.sv
	$(if $(DERIVATIVE),sed 's|build/read_paths/proof/|$(READ_PROOF)/|' formal/read_schedule_$(DESIGN).sby > $(READ_SBY))
	@status=0; \
	sby -f $(READ_SBY) -d $(READ_PROOF)/run > $(READ_PROOF)/sby.log 2>&1 || status=$$?; \
	grep -h 'summary: \(engine\|successful\|failed\)\|Trying induction\|DONE' $(READ_PROOF)/sby.log || tail -5 $(READ_PROOF)/sby.log; \
	exit $$status

# The same proof on a copy whose bank enable is held past each read must end
# with the checker's assertion failed (exit 2).
check-read-proof-fails:
	@mkdir -p $(READ_PROOF_BAD)
	sed -f formal/strip_assertions.sed $(RTL_DIR)/dtsp_accumulator.sv | sed -f $(READ_CASES)/bank_enable_held.sed \
	  > $(READ_PROOF_BAD)/dtsp_accumulator.sv
	@if sed -f formal/strip_assertions.sed $(RTL_DIR)/dtsp_accumulator.sv | cmp -s - $(READ_PROOF_BAD)/dtsp_accumulator.sv; then \
	  echo "check-read-proof-fails: bank_enable_held.sed changed nothing"; exit 1; fi
	sed 's|build/read_paths/proof/|$(READ_PROOF_BAD)/|' $(if $(DERIVATIVE),formal/read_schedule_$(DESIGN).sby,formal/read_schedule.sby) \
	  > $(READ_PROOF_BAD)/read_schedule.sby
	@status=0; \
	sby -f $(READ_PROOF_BAD)/read_schedule.sby -d $(READ_PROOF_BAD)/run > $(READ_PROOF_BAD)/sby.log 2>&1 || status=$$?; \
	grep -h 'summary: *failed assertion\|DONE' $(READ_PROOF_BAD)/sby.log || tail -5 $(READ_PROOF_BAD)/sby.log; \
	if [ $$status -ne 2 ] || ! grep -q 'failed assertion .* at read_schedule_check\.sv' $(READ_PROOF_BAD)/sby.log; then \
	  echo "check-read-proof-fails: exit $$status, where a failed read_schedule_check.sv assertion is expected"; exit 1; fi; \
	echo "check-read-proof-fails: the held bank enable was refused, as it must be"

# The timed checks run every slice run with an SRAM model of our own whose
# read data stay unknown until READ_ACCESS after the read edge, which is
# longer than one period and shorter than two, as the slow corner's access
# time with setup and clock spread is. A capture one edge early then takes
# X, which the kit's model hides by showing the data at the edge. The
# unchanged RTL must pass. Each mutant of the list, applied to a copy of the
# RTL, must either fail the bench's own checks (killed) or pass every run
# (survives), as the list says.
READ_TIMED       := $(READ_CHECKS)/timed
READ_TIMED_LIST  := $(READ_CASES)/timed_mutants.tsv
READ_TIMED_MODEL := $(READ_CASES)/timed_sram_$(if $(DERIVATIVE),1024x64,2048x64).sv
READ_ACCESS      := 12.0

.PHONY: read-timed-mutants

read-timed-mutants:
	@rm -rf $(READ_TIMED) && mkdir -p $(READ_TIMED)
	$(call read_bench_setup,$(SLICE_LEVEL),$(RTL_DIR),$(READ_TIMED)/rtl)
	@sed -i -e '\|/RM_IHPSG13_1P_core_behavioral_bm_bist\.v$$|d' \
	  -e 's|^.*/$(SRAM_MACRO)\.v$$|$(READ_TIMED_MODEL)|' \
	  $(if $(DERIVATIVE),-e '\|/RM_IHPSG13_1P_2048x64_c2_bm_bist\.v$$|d' )$(READ_TIMED)/rtl/files.f
	@grep -qxF '$(READ_TIMED_MODEL)' $(READ_TIMED)/rtl/files.f
	@sed -i 's/$$/ +sram_access_ns=$(READ_ACCESS)/' $(READ_TIMED)/rtl/runs.txt
	@if ! ( $(call read_bench_runs,$(READ_TIMED)/rtl) ); then \
	  echo "read-timed-mutants: FAIL, the unchanged RTL fails with the timed model"; exit 1; fi
	@grep -v '^#' $(READ_TIMED_LIST) | tail -n +2 > $(READ_TIMED)/mutants.txt
	@tab=$$(printf '\t'); unexpected=0; \
	while IFS="$$tab" read -r number draw change expected <&4; do \
	  folder=$(READ_TIMED)/mutant_$$number; \
	  mkdir -p $$folder; cp -r $(RTL_DIR) $$folder/rtl; \
	  sed -i -e "$$change" $$folder/rtl/dtsp_accumulator.sv; \
	  if cmp -s $(RTL_DIR)/dtsp_accumulator.sv $$folder/rtl/dtsp_accumulator.sv; then \
	    echo "mutant $$number: the change left the RTL as it was"; unexpected=1; continue; fi; \
	  cp $(READ_TIMED)/rtl/top.txt $(READ_TIMED)/rtl/runs.txt $$folder/; \
	  sed 's|^$(RTL_DIR)/|'"$$folder"'/rtl/|' $(READ_TIMED)/rtl/files.f > $$folder/files.f; \
	  outcome=survives; \
	  if ! ( $(call read_bench_runs,$$folder) ) > $$folder/runs.log; then \
	    outcome=other; \
	    for log in $$folder/*.log; do \
	      if [ "$$(tail -1 $$log)" = "BENCH FAIL" ]; then outcome=killed; fi; \
	    done; \
	  fi; \
	  killers=$$(awk '$$3 == "FAIL" { printf "%s%s", separator, $$2; separator = ", " }' $$folder/runs.log); \
	  first=$$(grep -h -m1 '^\[[0-9.]* ns\] ERROR' $$folder/*.log | head -1 || true); \
	  mark="as expected"; \
	  if [ "$$outcome" != "$$expected" ]; then mark="expected $$expected"; unexpected=1; fi; \
	  printf 'mutant %-4s %-8s %-9s %s\n' "$$number" "$$draw" "$$outcome" "$$mark"; \
	  if [ -n "$$killers" ]; then echo "    failing runs: $$killers"; fi; \
	  if [ -n "$$first" ]; then echo "    first error: $$first"; fi; \
	done 4< $(READ_TIMED)/mutants.txt; \
	if [ $$unexpected -ne 0 ]; then echo "read-timed-mutants: FAIL, an outcome differs from $(READ_TIMED_LIST)"; exit 1; fi; \
	echo "read-timed-mutants: PASS, the RTL passes and every mutant is as listed"

# ----------------------------------------------------------------------------
# Local clock gates
# ----------------------------------------------------------------------------

# A unit whose clock comes back one edge late must fail the bench's own
# checks, not only the RTL assertion that guards its stopped data path. Each
# case runs one bench run on a copy of the RTL with the late wake.
GATE_CHECKS     := $(BUILD)/local_gates
GATE_CASES      := tests/cases/local_gates

# $(call wake_late_case,NAME,SED_FILE,CHANGED_FILE,DESIGN,RUN)
define wake_late_case
	rm -rf $(GATE_CHECKS)/$(1) && mkdir -p $(GATE_CHECKS)/$(1)
	cp -r $(RTL_DIR) $(GATE_CHECKS)/$(1)/rtl
	sed -f $(GATE_CASES)/$(2) $(RTL_DIR)/$(3) > $(GATE_CHECKS)/$(1)/rtl/$(3)
	@if cmp -s $(RTL_DIR)/$(3) $(GATE_CHECKS)/$(1)/rtl/$(3); then \
	  echo "gate-wake-late: $(2) changed nothing"; exit 1; fi
	$(call read_bench_setup,$(4),$(GATE_CHECKS)/$(1)/rtl,$(GATE_CHECKS)/$(1),$(5))
	@log=$(GATE_CHECKS)/$(1)/$(5).log; \
	if ( $(call read_bench_runs,$(GATE_CHECKS)/$(1)) ); then \
	  echo "$(1): the late wake passed the bench"; exit 1; fi; \
	if [ "$$(tail -1 $$log)" != "BENCH FAIL" ]; then \
	  echo "$(1): the run failed, but not by the bench's own checks"; exit 1; fi; \
	echo "$(1): the $(4) bench's $(5) run failed its own checks ($$(grep -c 'ERROR' $$log) error lines), as it must"
endef

.PHONY: gate-wake-late

gate-wake-late:
	$(call wake_late_case,corr_slice,corr_wake_late.sed,dtsp_golay_corr.sv,dtsp_slice,workload)
	$(call wake_late_case,corr_top,corr_wake_late.sed,dtsp_golay_corr.sv,dtsp_top,workload)
	$(call wake_late_case,count,count_wake_late.sed,dtsp_sequencer.sv,dtsp_top,workload)
	$(call wake_late_case,transport,transport_wake_late.sed,dtsp_top.sv,dtsp_top,workload)

# An enable that holds a local gate open too long costs power and changes no
# output, so no bench check can see it. A checker bound into the three units
# fails the run when a gated clock still rises a set number of edges into an
# idle run of its unit, and its final block prints the edge counts of each
# gate as GATES lines after the bench's verdict. The workloads of both
# benches must pass on the RTL, and each mutant of the list, applied by sed
# to a copy of the RTL, must end as the list says, killed meaning that the
# checker failed the run.
IDLE_CHECKS           := $(GATE_CHECKS)/idle_clocks
IDLE_FILES_dtsp_slice := tests/local_gates/local_gate_check.sv tests/local_gates/slice_binds.sv
IDLE_FILES_dtsp_top   := $(IDLE_FILES_dtsp_slice) tests/local_gates/top_binds.sv
IDLE_MUTANTS          := $(GATE_CASES)/idle_mutants.tsv

# Runs the workload prepared in FOLDER and sets log, exit_code, took, the
# last line other than GATES (verdict) and the count of GATES lines.
# $(call idle_clock_run,FOLDER)
idle_clock_run = log=$(1)/workload.log; top=$$(cat $(1)/top.txt); exit_code=0; start=$$(date +%s%N); \
                 $(call four_state_sim,$$top) $(1)/files.f $$(cat $(1)/runs.txt) +period_ns=$(READ_PERIOD) \
                   < /dev/null > $$log 2>&1 || exit_code=$$?; \
                 tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
                 took="$$((tenths / 10)).$$((tenths % 10)) s"; \
                 verdict=$$(grep -v '^GATES ' $$log | tail -1); \
                 gates=$$(grep -c '^GATES ' $$log || true)

# $(call idle_clock_rtl,DESIGN,GATE_COUNT)
define idle_clock_rtl
	$(call read_bench_setup,$(1),$(RTL_DIR),$(IDLE_CHECKS)/rtl/$(1),workload)
	@printf '%s\n' $(IDLE_FILES_$(1)) >> $(IDLE_CHECKS)/rtl/$(1)/files.f
	@$(call idle_clock_run,$(IDLE_CHECKS)/rtl/$(1)); \
	grep '^GATES ' $$log || true; \
	if [ $$exit_code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ "$$gates" -ne $(2) ]; then \
	  grep -m 4 'ERROR' $$log || true; \
	  echo "gate-idle-clocks: FAIL, the $(1) workload on the RTL ended with exit $$exit_code, \"$$verdict\" and $$gates of $(2) GATES lines"; \
	  exit 1; fi; \
	echo "gate-idle-clocks: the $(1) workload passes on the RTL in $$took"
endef

.PHONY: gate-idle-clocks

gate-idle-clocks:
	@rm -rf $(IDLE_CHECKS) && mkdir -p $(IDLE_CHECKS)
	$(call idle_clock_rtl,dtsp_slice,1)
	$(call idle_clock_rtl,dtsp_top,6)
	@grep -v '^#' $(IDLE_MUTANTS) | tail -n +2 > $(IDLE_CHECKS)/mutants.txt
	@tab=$$(printf '\t'); unexpected=0; \
	while IFS="$$tab" read -r number level file change expected <&4; do \
	  design=dtsp_$$level; \
	  name=$${file#rtl/}; \
	  folder=$(IDLE_CHECKS)/mutant_$$number; \
	  mkdir -p $$folder; cp -r $(RTL_DIR) $$folder/rtl; \
	  sed -i -e "$$change" $$folder/rtl/$$name; \
	  if cmp -s $(RTL_DIR)/$$name $$folder/rtl/$$name; then \
	    echo "mutant $$number: the change left $$file as it was"; unexpected=1; continue; fi; \
	  cp $(IDLE_CHECKS)/rtl/$$design/top.txt $(IDLE_CHECKS)/rtl/$$design/runs.txt $$folder/; \
	  sed 's|^$(RTL_DIR)/|'"$$folder"'/rtl/|' $(IDLE_CHECKS)/rtl/$$design/files.f > $$folder/files.f; \
	  $(call idle_clock_run,$$folder); \
	  first=$$(grep -h -m 1 'edges into an idle run, where' $$log || true); \
	  late=$$(awk '$$1 == "GATES" && $$NF > 0 { printf "%s%s %s", separator, $$2, $$NF; separator = ", " }' $$log); \
	  outcome=other; \
	  if [ $$exit_code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then outcome=survives; \
	  elif [ $$exit_code -ne 0 ] && [ -n "$$first" ]; then outcome=killed; fi; \
	  mark="as expected"; \
	  if [ "$$outcome" != "$$expected" ]; then mark="expected $$expected"; unexpected=1; fi; \
	  printf 'mutant %-12s %-6s %-9s %s, in %s\n' "$$number" "$$level" "$$outcome" "$$mark" "$$took"; \
	  echo "    bench: $$verdict, exit $$exit_code"; \
	  if [ -n "$$first" ]; then echo "    checker: $$first"; fi; \
	  if [ -n "$$late" ]; then echo "    late edges: $$late"; fi; \
	done 4< $(IDLE_CHECKS)/mutants.txt; \
	if [ $$unexpected -ne 0 ]; then echo "gate-idle-clocks: FAIL, an outcome differs from $(IDLE_MUTANTS)"; exit 1; fi; \
	echo "gate-idle-clocks: PASS, the RTL passes and every mutant is as listed"

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf $(SLICE) $(TOP) $(PICTURES)

FORCE:
