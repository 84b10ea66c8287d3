# -----------------------------------------------------------------------------
# Makefile : implementation flow of the partition and the top
# -----------------------------------------------------------------------------

LEVEL        ?= pgen_part
THREADS      ?= 4
BUILD        ?= build
PYTHON       ?= python3
PICTURE_RESOLUTION ?= 1.0

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

include tools/tools.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth floorplan place route gds abstract views picture flow final early-clocks bist-enable area-table check-floorplan check-floorplan-bad clean FORCE

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

export PDK_ROOT ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF    := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_LIB_DIR := $(KIT_REF)/sg13g2_stdcell/lib
export SRAM_DIR    := $(KIT_REF)/sg13g2_sram
export RC_SCRIPT   := flow/rc.tcl
export RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP    := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS     := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Cells kept out of synthesis: pads, probes, clock gates other than the wrapper's,
# latches and delay cells, three-state drivers, and the scan flops that the swap adds
export DONT_USE    := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
                      sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

SDC_ROOT       ?= constraints
# The layout is built and reported at the faster grade's period
FLOW_VCLK_PERIOD := 6.666
MODES          := func mbist shift
CORNERS        := slow typ fast
TIMING_CORNERS := slow fast

pgen_part_FILE_LIST   ?= $(firstword $(wildcard rtl/part.f) rtl/files.f)
pgen_part_MACROS      := RM_IHPSG13_1P_256x64_c2_bm_bist
pgen_part_BLACK_BOXES :=
pgen_part_BLOCKS      :=

pgen_top_FILE_LIST    ?= rtl/files.f
pgen_top_MACROS       := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
pgen_top_BLACK_BOXES  := pgen_part
pgen_top_BLOCKS       := pgen_part

# Stages after the detailed route, by level: the final database is built
# from the last of them
pgen_part_ECO_STAGES  := 5_4_hold_eco
pgen_top_ECO_STAGES   := 5_3_early_trim 5_4_hold_eco
routed_database = $(BUILD)/$(1)/$(lastword 5_2_detail_route $($(1)_ECO_STAGES)).odb
# The hold ECO follows the early trim where a level has one
hold_eco_input  = $(BUILD)/$(1)/$(if $(filter 5_3_early_trim,$($(1)_ECO_STAGES)),5_3_early_trim,5_2_detail_route).odb

# Partition views that a level places as blocks
block_views   = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef \
                  $(foreach corner,$(CORNERS),$(BUILD)/$(block)/abstract/$(block)_$(corner).lib))
rtl_sources   = $(shell sed -e 's://.*::' -e '/^\s*[#+]/d' $($(1)_FILE_LIST) 2>/dev/null)
mode_sdc      = $(SDC_ROOT)/$(1)/$(2).sdc
sdc_files     = $(sort $(wildcard $(SDC_ROOT)/$(1)/*.sdc) $(call mode_sdc,$(1),flow))

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, never for their
# dates alone: each signature file is rewritten only when its hash changes.

define signature
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) threads=$(THREADS) period=$(FLOW_VCLK_PERIOD) $(3)"; cat $(2) $(RC_SCRIPT) /dev/null; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Settings lines of one or more stages, by prefix
settings_of = { grep -hE '^\s*set\s+($(1))_' flow/$(2).tcl || [ $$? -eq 1 ]; }

$(BUILD)/%/sig/synth.sig: FORCE
	$(call signature,$*,tools/synth.tcl $($*_FILE_LIST) $(call rtl_sources,$*) $(call sdc_files,$*),$($*_MACROS) $($*_BLACK_BOXES) $(DONT_USE))

$(BUILD)/%/sig/floorplan.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|floorplan,$*) > $(@D)/floorplan.settings
	$(call signature,$*,flow/common.tcl $(call stage_script,floorplan,$*) $(@D)/floorplan.settings $(call sdc_files,$*))

$(BUILD)/%/sig/scan_swap.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,scan,$*) > $(@D)/scan_swap.settings
	$(call signature,$*,flow/common.tcl flow/scan_swap.tcl $(@D)/scan_swap.settings)

$(BUILD)/%/sig/pins.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,pins,$*) > $(@D)/pins.settings
	$(call signature,$*,flow/common.tcl $(call stage_script,pins,$*) $(@D)/pins.settings)

$(BUILD)/%/sig/grid.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,grid,$*) > $(@D)/grid.settings
	$(call signature,$*,flow/common.tcl $(call stage_script,grid,$*) flow/check_macro_supply.tcl $(@D)/grid.settings)

$(BUILD)/%/sig/global_place.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,place,$*) > $(@D)/global_place.settings
	$(call signature,$*,flow/common.tcl flow/global_place.tcl $(@D)/global_place.settings)

$(BUILD)/%/sig/scan_stitch.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,scan,$*) > $(@D)/scan_stitch.settings
	$(call signature,$*,flow/common.tcl flow/scan_stitch.tcl $(@D)/scan_stitch.settings)

$(BUILD)/%/sig/place.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,place,$*) > $(@D)/place.settings
	$(call signature,$*,flow/common.tcl flow/place.tcl flow/spares.tcl $(@D)/place.settings)

$(BUILD)/%/sig/congestion.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|place,$*) > $(@D)/congestion.settings
	$(call signature,$*,flow/common.tcl flow/report_congestion.tcl $(@D)/congestion.settings)

$(BUILD)/%/sig/timing.sig: FORCE
	$(call signature,$*,flow/common.tcl flow/report_timing.tcl $(call sdc_files,$*))

$(BUILD)/%/sig/picture.sig: FORCE
	$(call signature,$*,flow/common.tcl flow/picture.tcl,$(PICTURE_RESOLUTION))

$(BUILD)/%/sig/cts.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,cts,$*) > $(@D)/cts.settings
	$(call signature,$*,flow/common.tcl flow/cts.tcl flow/scan_enable_tree.tcl $(@D)/cts.settings $(call sdc_files,$*))

$(BUILD)/%/sig/cts_repair.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|repair,$*) > $(@D)/cts_repair.settings
	$(call signature,$*,flow/common.tcl flow/cts_repair.tcl tools/repair_options.tcl $(@D)/cts_repair.settings $(call sdc_files,$*))

$(BUILD)/%/sig/global_route.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|cts|repair|route,$*) > $(@D)/global_route.settings
	$(call signature,$*,flow/common.tcl flow/global_route.tcl tools/repair_options.tcl $(@D)/global_route.settings $(call sdc_files,$*))

$(BUILD)/%/sig/detail_route.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design,$*) > $(@D)/detail_route.settings
	$(call signature,$*,flow/common.tcl flow/detail_route.tcl $(@D)/detail_route.settings)

$(BUILD)/%/sig/early_trim.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|cts|route|early,$*) > $(@D)/early_trim.settings
	$(call signature,$*,flow/common.tcl flow/early_trim.tcl tools/route_length.tcl $(@D)/early_trim.settings $(call sdc_files,$*))

$(BUILD)/%/sig/hold_eco.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|route|hold,$*) > $(@D)/hold_eco.settings
	$(call signature,$*,flow/common.tcl flow/hold_eco.tcl flow/hold_eco_setup.tcl tools/route_length.tcl $(@D)/hold_eco.settings $(call sdc_files,$*))

$(BUILD)/%/sig/final.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|final,$*) > $(@D)/final.settings
	$(call signature,$*,flow/common.tcl flow/final.tcl $(@D)/final.settings)

$(BUILD)/%/sig/gds.sig: FORCE
	$(call signature,$*,flow/write_gds.py)

# Each stage's report has a signature of its own: a signature file that
# several targets share counts as remade for all but the first of them
$(BUILD)/%.report.sig: FORCE
	$(call signature,$(firstword $(subst /, ,$*)),flow/common.tcl flow/report_stage.tcl flow/report_layout.tcl \
	    $(call sdc_files,$(firstword $(subst /, ,$*))))

$(BUILD)/%/sig/abstract.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,abstract,$*) > $(@D)/abstract.settings
	$(call signature,$*,flow/common.tcl flow/abstract.tcl $(@D)/abstract.settings $(call sdc_files,$*))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage's script: the level's own where it has one
stage_script  = $(firstword $(wildcard flow/$(1)_$(2).tcl) flow/$(1).tcl)

# Environment of a layout session at level $(1)
pnr_env       = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) FLOW_SDC=$(call mode_sdc,$(1),flow) \
                VCLK_PERIOD=$(FLOW_VCLK_PERIOD) \
                MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)"

# One layout stage: $(1) script, $(2) input database, $(3) output database
define layout_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	env $(call pnr_env,$*) INPUT=$(2) OUTPUT=$(3) \
	    $(PNR_RUN) -log $(@D)/logs/$(basename $(notdir $(3))).log $(call stage_script,$(1),$*)
endef

$(BUILD)/%/1_synth.v: $(BUILD)/%/sig/synth.sig
	@mkdir -p $(@D)/logs $(@D)/reports
	env TOP=$* NETLIST=$@ REPORT_DIR=$(@D)/reports THREADS=$(THREADS) FILE_LIST=$($*_FILE_LIST) \
	    SDC_FILE=$(call mode_sdc,$*,flow) SDC_READ_DIR=/opt/signoff \
	    BLACK_BOXES="$($*_BLACK_BOXES)" \
	    STDCELL_LIB=$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    MACRO_LIBS="$(foreach macro,$($*_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	    MACRO_LEFS="$(foreach macro,$($*_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/count_cells.py $@ $* > $(@D)/reports/synth_counts.txt

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/sig/floorplan.sig $$(call block_views,$$*)
	$(call layout_stage,floorplan,$<,$@)

$(BUILD)/%/2_2_scan_swap.odb: $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/sig/scan_swap.sig
	$(call layout_stage,scan_swap,$<,$@)

$(BUILD)/%/2_3_pins.odb: $(BUILD)/%/2_2_scan_swap.odb $(BUILD)/%/sig/pins.sig
	$(call layout_stage,pins,$<,$@)

$(BUILD)/%/2_4_grid.odb: $(BUILD)/%/2_3_pins.odb $(BUILD)/%/sig/grid.sig
	$(call layout_stage,grid,$<,$@)

$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/2_4_grid.odb $(BUILD)/%/sig/global_place.sig
	$(call layout_stage,global_place,$<,$@)

$(BUILD)/%/3_2_scan_stitch.odb: $(BUILD)/%/3_1_global_place.odb $(BUILD)/%/sig/scan_stitch.sig
	$(call layout_stage,scan_stitch,$<,$@)

$(BUILD)/%/3_3_place.odb: $(BUILD)/%/3_2_scan_stitch.odb $(BUILD)/%/sig/place.sig
	$(call layout_stage,place,$<,$@)

# Placed timing in every mode, each mode in a session of its own
$(BUILD)/%/reports/timing_place.txt: $(BUILD)/%/3_3_place.odb $(BUILD)/%/sig/timing.sig
	for mode in $(MODES); do \
	  env $(call pnr_env,$*) INPUT=$< OUTPUT=$(@D)/timing_$$mode.txt MODE=$$mode MODE_SDC=$(SDC_ROOT)/$*/$$mode.sdc \
	      $(PNR_RUN) -log $(BUILD)/$*/logs/timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(@D)/timing_$(mode).txt) > $@
	cat $@

# Trial global route of the placed design
$(BUILD)/%/reports/congestion.txt: $(BUILD)/%/3_3_place.odb $(BUILD)/%/sig/congestion.sig
	env $(call pnr_env,$*) INPUT=$< OUTPUT=$@ \
	    $(PNR_RUN) -log $(BUILD)/$*/logs/congestion.log flow/report_congestion.tcl
	cat $@

# Layout picture of the placed design
$(BUILD)/%/reports/place.png: $(BUILD)/%/3_3_place.odb $(BUILD)/%/sig/picture.sig
	env $(call pnr_env,$*) INPUT=$(BUILD)/$*/placed.def OUTPUT=$@ RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(VIEWER_RUN) -log $(BUILD)/$*/logs/picture.log flow/picture.tcl

$(BUILD)/%/4_1_cts.odb: $(BUILD)/%/3_3_place.odb $(BUILD)/%/sig/cts.sig
	$(call layout_stage,cts,$<,$@)

$(BUILD)/%/4_2_cts_repair.odb: $(BUILD)/%/4_1_cts.odb $(BUILD)/%/sig/cts_repair.sig
	$(call layout_stage,cts_repair,$<,$@)

$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/4_2_cts_repair.odb $(BUILD)/%/sig/global_route.sig
	$(call layout_stage,global_route,$<,$@)

$(BUILD)/%/5_2_detail_route.odb: $(BUILD)/%/5_1_global_route.odb $(BUILD)/%/sig/detail_route.sig
	$(call layout_stage,detail_route,$<,$@)

# Early clocks trimmed on the routed wires, with the leads measured in the
# functional mode as make early-clocks measures them
$(BUILD)/%/5_3_early_trim.odb: $(BUILD)/%/5_2_detail_route.odb $(BUILD)/%/sig/early_trim.sig
	@mkdir -p $(@D)/logs $(@D)/reports
	env $(call pnr_env,$*) INPUT=$< OUTPUT=$@ MODE_SDC=$(call mode_sdc,$*,func) \
	    $(PNR_RUN) -log $(@D)/logs/5_3_early_trim.log flow/early_trim.tcl

# Hold at the partitions' and SRAMs' input pins repaired on the routed wires
$(BUILD)/%/5_4_hold_eco.odb: $$(call hold_eco_input,$$*) $(BUILD)/%/sig/hold_eco.sig
	@mkdir -p $(@D)/logs $(@D)/reports
	env $(call pnr_env,$*) INPUT=$< OUTPUT=$(@D)/reports/hold_eco_setup.txt MODE_SDC=$(call mode_sdc,$*,func) \
	    $(PNR_RUN) -log $(@D)/logs/5_4_hold_eco_setup.log flow/hold_eco_setup.tcl
	env $(call pnr_env,$*) INPUT=$< OUTPUT=$@ MODE_SDC=$(call mode_sdc,$*,func) \
	    SETUP_SLACKS=$(@D)/reports/hold_eco_setup.txt \
	    $(PNR_RUN) -log $(@D)/logs/5_4_hold_eco.log flow/hold_eco.tcl

# Fill and the final database; the same session writes the DEF and netlist
$(BUILD)/%/final.odb: $$(call routed_database,$$*) $(BUILD)/%/sig/final.sig
	$(call layout_stage,final,$<,$@)

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# GDS: the DEF with the cells', SRAMs' and partitions' own layouts
$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(BUILD)/%/sig/gds.sig $$(foreach block,$$($$*_BLOCKS),$(BUILD)/$$(block)/final.gds)
	$(PYTHON) flow/write_gds.py --def $< --output $@ --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	        $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef) \
	    --gds $(CELL_GDS) $(foreach macro,$($*_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
	        $(foreach block,$($*_BLOCKS),$(BUILD)/$(block)/final.gds) \
	    > $(BUILD)/$*/logs/final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/final_gds.log; exit 1; }
	tail -3 $(BUILD)/$*/logs/final_gds.log

# Reports of a stage: slack of each mode at the slow and fast corners, each
# in a session of its own, then area, utilization, overflow and router
# violations. $(1) stage, $(2) parasitics, $(3) global route log, $(4) router report
define stage_report
$(BUILD)/%/reports/$(1).txt: $(BUILD)/%/$(1).odb $(BUILD)/%/sig/$(1).report.sig
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  env $$(call pnr_env,$$*) INPUT=$$< OUTPUT=$$(@D)/$(1)_$$$${mode}_$$$$corner.txt STAGE=$(1) PARASITICS=$(2) \
	      MODE=$$$$mode MODE_SDC=$(SDC_ROOT)/$$*/$$$$mode.sdc CORNER=$$$$corner \
	      $(PNR_RUN) -log $(BUILD)/$$*/logs/report_$(1)_$$$${mode}_$$$$corner.log flow/report_stage.tcl || exit 1; \
	done; done
	env $$(call pnr_env,$$*) INPUT=$$< OUTPUT=$$(@D)/$(1)_layout.txt STAGE=$(1) \
	    ROUTE_LOG=$(if $(3),$(BUILD)/$$*/logs/$(3).log) DRC_REPORT=$(if $(4),$(BUILD)/$$*/reports/$(4)) \
	    $(PNR_RUN) -log $(BUILD)/$$*/logs/report_$(1)_layout.log flow/report_layout.tcl
	cat $$(foreach mode,$(MODES),$$(foreach corner,$(TIMING_CORNERS),$$(@D)/$(1)_$$(mode)_$$(corner).txt)) \
	    $$(@D)/$(1)_layout.txt > $$@
	cat $$@
endef

$(eval $(call stage_report,4_1_cts,placement))
$(eval $(call stage_report,4_2_cts_repair,placement))
$(eval $(call stage_report,5_1_global_route,global_routing,5_1_global_route))
$(eval $(call stage_report,5_2_detail_route,extraction,5_1_global_route,route_drc.rpt))
$(eval $(call stage_report,5_3_early_trim,extraction,5_1_global_route,early_trim_drc.rpt))
$(eval $(call stage_report,5_4_hold_eco,extraction,5_1_global_route,hold_eco_drc.rpt))
$(eval $(call stage_report,final,extraction,5_1_global_route,route_drc.rpt))

# Layout picture of the routed design
$(BUILD)/%/reports/final.png: $(BUILD)/%/final.def $(BUILD)/%/sig/picture.sig
	env $(call pnr_env,$*) INPUT=$< OUTPUT=$@ RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(VIEWER_RUN) -log $(BUILD)/$*/logs/final_picture.log flow/picture.tcl

# Partition views from the routed partition: the LEF, then the Liberty of
# each corner in a session of its own
PART := $(BUILD)/pgen_part

$(PART)/abstract/pgen_part.lef: $(PART)/final.odb $(PART)/sig/abstract.sig
	@mkdir -p $(@D)
	env $(call pnr_env,pgen_part) INPUT=$< OUTPUT=$@ CORNER=slow VIEW=lef \
	    $(PNR_RUN) -log $(PART)/logs/6_abstract_lef.log flow/abstract.tcl

$(PART)/abstract/pgen_part_%.lib: $(PART)/final.odb $(PART)/sig/abstract.sig
	@mkdir -p $(@D)
	env $(call pnr_env,pgen_part) INPUT=$< OUTPUT=$@ CORNER=$* VIEW=lib \
	    $(PNR_RUN) -log $(PART)/logs/6_abstract_$*.log flow/abstract.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

B := $(BUILD)/$(LEVEL)
placed = $(BUILD)/$(1)/3_3_place.odb $(BUILD)/$(1)/reports/timing_place.txt $(BUILD)/$(1)/reports/congestion.txt
routed = $(call placed,$(1)) $(foreach stage,4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route $($(1)_ECO_STAGES),\
           $(BUILD)/$(1)/$(stage).odb $(BUILD)/$(1)/reports/$(stage).txt)
finished = $(call routed,$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/reports/final.txt $(BUILD)/$(1)/final.gds \
           $(BUILD)/$(1)/reports/final.png

synth: $(B)/1_synth.v

floorplan: $(B)/2_4_grid.odb

place: $(call placed,$(LEVEL))

route: $(call routed,$(LEVEL))

gds: $(call finished,$(LEVEL))

abstract views: $(call block_views,pgen_top)

picture: $(B)/reports/place.png

flow: $(call routed,pgen_part) $(call block_views,pgen_top) $(call routed,pgen_top)

final: $(call finished,pgen_part) $(call block_views,pgen_top) $(call finished,pgen_top)

# Early macro clocks of the routed top against their registers, each corner
early-clocks: $(BUILD)/pgen_top/final.odb
	for corner in $(CORNERS); do \
	  env $(call pnr_env,pgen_top) INPUT=$< OUTPUT=$(BUILD)/pgen_top/reports/early_clocks_$$corner.txt CORNER=$$corner \
	      MODE_SDC=$(SDC_ROOT)/pgen_top/func.sdc $(PNR_RUN) -log $(BUILD)/pgen_top/logs/early_clocks_$$corner.log \
	      flow/report_early_clocks.tcl || exit 1; \
	done
	cat $(foreach corner,$(CORNERS),$(BUILD)/pgen_top/reports/early_clocks_$(corner).txt)

# Latest A_BIST_EN arrival at every SRAM of both routed levels, at each
# corner, held to the specification's bounds (section 11.6), counted from
# the ideal clock edge: A_BIST_EN has no arc in the SRAMs' Liberty
BIST_ENABLE_BOUNDS := RM_IHPSG13_1P_256x32_c2_bm_bist=4.71 RM_IHPSG13_1P_512x64_c2_bm_bist=4.19 \
                      RM_IHPSG13_1P_256x64_c2_bm_bist=5.44

bist-enable: $(BUILD)/pgen_part/final.odb $(BUILD)/pgen_top/final.odb
	$(foreach level,pgen_part pgen_top,for corner in $(CORNERS); do \
	  env $(call pnr_env,$(level)) INPUT=$(BUILD)/$(level)/final.odb CORNER=$$corner \
	      OUTPUT=$(BUILD)/$(level)/reports/bist_enable_$$corner.txt MODE_SDC=$(SDC_ROOT)/$(level)/mbist.sdc \
	      $(PNR_RUN) -log $(BUILD)/$(level)/logs/bist_enable_$$corner.log flow/report_bist_enable.tcl || exit 1; \
	done &&) true
	mkdir -p $(BUILD)/checks
	$(PYTHON) flow/check_bist_enable.py $(addprefix --bound ,$(BIST_ENABLE_BOUNDS)) --report $(BUILD)/checks/bist-enable.txt \
	    $(foreach level,pgen_part pgen_top,$(foreach corner,$(CORNERS),$(BUILD)/$(level)/reports/bist_enable_$(corner).txt))

# Synthesized area by unit and cell class, and the start over the region
# that the floorplan stage gives
SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

area-table: $(BUILD)/pgen_part/2_1_floorplan.odb $(BUILD)/pgen_top/2_1_floorplan.odb
	$(foreach level,pgen_part pgen_top,$(PYTHON) flow/area_table.py $(BUILD)/$(level)/1_synth.v $(level) \
	    --lef $(STDCELL_LEF) $(foreach macro,$($(level)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    --scan-twin $(SCAN_TWINS) --floorplan $(BUILD)/$(level)/reports/floorplan.txt \
	    > $(BUILD)/$(level)/reports/area_table.txt &&) true
	cat $(BUILD)/pgen_part/reports/area_table.txt $(BUILD)/pgen_top/reports/area_table.txt

check-floorplan: $(BUILD)/pgen_part/3_3_place.odb $(BUILD)/pgen_top/3_3_place.odb
	$(foreach level,pgen_part pgen_top,env $(call pnr_env,$(level)) INPUT=$(BUILD)/$(level)/3_3_place.odb \
	    $(PNR_RUN) -log $(BUILD)/$(level)/logs/check_floorplan.log flow/check_floorplan.tcl &&) true

# The check must reject a known bad floorplan of each level, with faults found
# in the design and not a failure to read it
check-floorplan-bad:
	@mkdir -p $(BUILD)
	$(foreach level,pgen_part pgen_top,! env $(call pnr_env,$(level)) BLOCKS= \
	    INPUT=tests/cases/bad_floorplan_$(level).def $(PNR_RUN) -log $(BUILD)/check_floorplan_bad_$(level).log \
	    flow/check_floorplan.tcl && grep -q "check_floorplan $(level): FAIL" $(BUILD)/check_floorplan_bad_$(level).log && \
	    grep -q "^FAIL  start .*, outside" $(BUILD)/check_floorplan_bad_$(level).log && \
	    grep -q "^FAIL  .* spare cells, not" $(BUILD)/check_floorplan_bad_$(level).log &&) true
	@echo "check-floorplan-bad: both bad floorplans were rejected, on their start and spare count among others"

clean:
	rm -rf $(BUILD)/pgen_part $(BUILD)/pgen_top $(BUILD)/check_floorplan_bad_*.log

FORCE:

include checks/checks.mk
include ci.mk
include handoff.mk
include power.mk
