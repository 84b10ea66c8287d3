# -----------------------------------------------------------------------------
# layout.mk : ECO of the routed databases
# -----------------------------------------------------------------------------

ECO        := $(BUILD)/eco
ECO_LEVELS := pgen_part pgen_top

.PHONY: eco-layout eco-final eco-views

# Environment of a layout session on the ECO of level $(1). Blocks are read
# from the ECO's own partition views.
eco_env = LEVEL=$(1) BUILD_DIR=$(ECO)/$(1) THREADS=$(THREADS) FLOW_SDC=$(call mode_sdc,$(1),flow) \
          MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)"

eco_block_views = $(foreach block,$($(1)_BLOCKS),$(ECO)/$(block)/abstract/$(block).lef \
                    $(foreach corner,$(CORNERS),$(ECO)/$(block)/abstract/$(block)_$(corner).lib))

eco_lefs = $(STDCELL_LEF) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
           $(foreach block,$($(1)_BLOCKS),$(ECO)/$(block)/abstract/$(block).lef)

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

$(ECO)/%/sig/eco.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|scan|repair|route|final,$*) > $(@D)/eco.settings
	$(call signature,$*,flow/common.tcl flow/eco.tcl flow/eco_cones.py eco/$*.cones $(@D)/eco.settings)

# -----------------------------------------------------------------------------
# Cones, edits and routing
# -----------------------------------------------------------------------------
# The start is the signed-off database as make left it, read and never
# written; the patched synthesis comes from eco.mk.

$(ECO)/%/eco_edits.tcl: $(BUILD)/%/final.v $(ECO)/%/1_synth.v $(ECO)/%/sig/eco.sig $$(call eco_block_views,$$*)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(PYTHON) flow/eco_cones.py --level $* --netlist $(BUILD)/$*/final.v --patched $(ECO)/$*/1_synth.v \
	    --cones eco/$*.cones --lef $(call eco_lefs,$*) --output $@ --report $(@D)/reports/eco_cones.txt

$(ECO)/%/final.odb: $(BUILD)/%/final.odb $(ECO)/%/eco_edits.tcl $(ECO)/%/sig/eco.sig
	@mkdir -p $(@D)/logs $(@D)/reports
	env $(call eco_env,$*) INPUT=$(BUILD)/$*/final.odb OUTPUT=$@ ECO_EDITS=$(ECO)/$*/eco_edits.tcl \
	    ECO_CHAINS=$(BUILD)/$*/scan_chains.txt $(PNR_RUN) -log $(@D)/logs/eco.log flow/eco.tcl
	cat $(@D)/reports/eco.txt

$(ECO)/%/final.def $(ECO)/%/final.v $(ECO)/%/scan_chains.txt: $(ECO)/%/final.odb ;

# -----------------------------------------------------------------------------
# GDS, reports and parasitics
# -----------------------------------------------------------------------------

define routed_views
$(1)/%/final.gds: $(1)/%/final.def $(BUILD)/%/sig/gds.sig $$$$(foreach block,$$$$($$$$*_BLOCKS),$(ECO)/$$$$(block)/final.gds)
	$$(PYTHON) flow/write_gds.py --def $$< --output $$@ --map $$(LAYER_MAP) \
	    --lef $$(TECH_LEF) $$(call eco_lefs,$$*) \
	    --gds $$(CELL_GDS) $$(foreach macro,$$($$*_MACROS),$$(SRAM_DIR)/gds/$$(macro).gds) \
	        $$(foreach block,$$($$*_BLOCKS),$(ECO)/$$(block)/final.gds) \
	    > $(1)/$$*/logs/final_gds.log 2>&1 || { tail -20 $(1)/$$*/logs/final_gds.log; exit 1; }
	tail -3 $(1)/$$*/logs/final_gds.log

$(1)/%/reports/final.txt: $(1)/%/final.odb $(BUILD)/%/sig/final.report.sig
	for mode in $$(MODES); do for corner in $$(TIMING_CORNERS); do \
	  env $$(call eco_env,$$*) BUILD_DIR=$(1)/$$* INPUT=$$< OUTPUT=$$(@D)/final_$$$${mode}_$$$$corner.txt STAGE=final \
	      PARASITICS=extraction MODE=$$$$mode MODE_SDC=$$(SDC_ROOT)/$$*/$$$$mode.sdc CORNER=$$$$corner \
	      $$(PNR_RUN) -log $(1)/$$*/logs/report_final_$$$${mode}_$$$$corner.log flow/report_stage.tcl || exit 1; \
	done; done
	env $$(call eco_env,$$*) BUILD_DIR=$(1)/$$* INPUT=$$< OUTPUT=$$(@D)/final_layout.txt STAGE=final \
	    ROUTE_LOG=$(1)/$$*/logs/$(2).log DRC_REPORT=$(1)/$$*/reports/route_drc.rpt \
	    $$(PNR_RUN) -log $(1)/$$*/logs/report_final_layout.log flow/report_layout.tcl
	cat $$(foreach mode,$$(MODES),$$(foreach corner,$$(TIMING_CORNERS),$$(@D)/final_$$(mode)_$$(corner).txt)) \
	    $$(@D)/final_layout.txt > $$@
	cat $$@

$(1)/%/final_slow.spef $(1)/%/final_fast.spef: $(1)/%/reports/final.txt ;
endef

# GDS, with the ECO's partition; slack of each mode and corner, each in a
# session of its own, on the level's own extraction
$(eval $(call routed_views,$(ECO),eco))


# Partition views of the ECO: the LEF, then the Liberty of each corner in a
# session of its own
ECO_PART := $(ECO)/pgen_part

$(ECO_PART)/abstract/pgen_part.lef: $(ECO_PART)/final.odb $(PART)/sig/abstract.sig
	@mkdir -p $(@D)
	env $(call eco_env,pgen_part) INPUT=$< OUTPUT=$@ CORNER=slow VIEW=lef \
	    $(PNR_RUN) -log $(ECO_PART)/logs/6_abstract_lef.log flow/abstract.tcl

$(ECO_PART)/abstract/pgen_part_%.lib: $(ECO_PART)/final.odb $(PART)/sig/abstract.sig
	@mkdir -p $(@D)
	env $(call eco_env,pgen_part) INPUT=$< OUTPUT=$@ CORNER=$* VIEW=lib \
	    $(PNR_RUN) -log $(ECO_PART)/logs/6_abstract_$*.log flow/abstract.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

eco_finished = $(ECO)/$(1)/final.odb $(ECO)/$(1)/final.gds $(ECO)/$(1)/reports/final.txt

eco-layout: $(call eco_finished,$(LEVEL))

eco-views: $(call eco_block_views,pgen_top)

eco-final: $(call eco_finished,pgen_part) $(call eco_block_views,pgen_top) $(call eco_finished,pgen_top)

# -----------------------------------------------------------------------------
# Metal-only fix of the top (release 1.1)
# -----------------------------------------------------------------------------
# Spare cells of the ECO's database are joined by wiring alone. The edits
# come from eco/fix.map; the changed nets are routed in a session of their
# own with every other wire held, and spliced into the patched DEF.

FIX     := $(BUILD)/fix
FIX_TOP := $(FIX)/pgen_top

$(FIX_TOP)/sig/fix.sig: FORCE
	@mkdir -p $(@D); $(call settings_of,design|fix|final,pgen_top) > $(@D)/fix.settings
	$(call signature,pgen_top,flow/common.tcl flow/fix.tcl flow/fix_route.tcl flow/fix_splice.py flow/fix_final.tcl \
	    eco/fix.map $(@D)/fix.settings)

# The partition's views are the ECO's
$(FIX)/pgen_part:
	@mkdir -p $(FIX)
	ln -sfn ../eco/pgen_part $@

$(FIX_TOP)/fix_patched.def $(FIX_TOP)/fix_nets.txt &: $(ECO)/pgen_top/final.odb $(FIX_TOP)/sig/fix.sig | $(FIX)/pgen_part
	@mkdir -p $(FIX_TOP)/logs $(FIX_TOP)/reports
	env $(call eco_env,pgen_top) BUILD_DIR=$(FIX_TOP) INPUT=$< OUTPUT=$(FIX_TOP)/fix_unused.odb FIX_MAP=eco/fix.map \
	    $(PNR_RUN) -log $(FIX_TOP)/logs/fix.log flow/fix.tcl
	cat $(FIX_TOP)/reports/fix.txt

$(FIX_TOP)/fix_routed.def: $(FIX_TOP)/fix_patched.def $(FIX_TOP)/fix_nets.txt
	env $(call eco_env,pgen_top) BUILD_DIR=$(FIX_TOP) INPUT=$< OUTPUT=$@ FIX_NETS=$(FIX_TOP)/fix_nets.txt \
	    DRC_REPORT=$(FIX_TOP)/reports/route_drc.rpt $(PNR_RUN) -log $(FIX_TOP)/logs/fix_route.log flow/fix_route.tcl

$(FIX_TOP)/fix_spliced.def: $(FIX_TOP)/fix_routed.def
	$(PYTHON) flow/fix_splice.py --patched $(FIX_TOP)/fix_patched.def --routed $< --nets $(FIX_TOP)/fix_nets.txt \
	    --output $@

$(FIX_TOP)/final.odb: $(FIX_TOP)/fix_spliced.def
	env $(call eco_env,pgen_top) BUILD_DIR=$(FIX_TOP) INPUT=$< OUTPUT=$@ \
	    $(PNR_RUN) -log $(FIX_TOP)/logs/fix_final.log flow/fix_final.tcl

$(FIX_TOP)/final.def $(FIX_TOP)/final.v: $(FIX_TOP)/final.odb ;

$(eval $(call routed_views,$(FIX),fix_route))

.PHONY: fix-final

# The fix's patched copy and its synthesis serve its sign-off and checks
fix-final: $(FIX)/src/.patched $(FIX_TOP)/1_synth.v $(FIX_TOP)/final.odb $(FIX_TOP)/final.gds $(FIX_TOP)/reports/final.txt
