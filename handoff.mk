# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# -----------------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
HANDOFF_VARIANTS ?= frozen
HANDOFF_LEVELS   := pgen_part pgen_top

# Source folder of each variant's routed levels
handoff_source_frozen = $(BUILD)/$(1)
handoff_config_frozen = signoff/$(1).toml

# Each grade's constraints: LEVEL_MODE_250.sdc at 8 ns, LEVEL_MODE_300.sdc at 6.666 ns
HANDOFF_GRADES := _250 _300
grade_period_250 := 8.0
grade_period_300 := 6.666

.PHONY: handoff handoff-frozen

# The final reports' sessions write the frozen levels' extraction
$(BUILD)/%/final_slow.spef $(BUILD)/%/final_fast.spef: $(BUILD)/%/reports/final.txt ;

handoff: $(foreach variant,$(HANDOFF_VARIANTS),handoff-$(variant))

# -----------------------------------------------------------------------------
# Views of one variant
# -----------------------------------------------------------------------------
# $(1) variant. Liberty and LEF come from the partition's own sessions, one
# corner each, and the SDC is written resolved from the routed design.
# Each level goes out with the extraction of each timing corner, as its
# final report sessions wrote it: the kit's rules and cut resistances, with
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# as sign-off does.

define handoff_variant
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt

$(HANDOFF)/$(1)/MANIFEST.txt: \
    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_source_$(1),$(level))/final.gds \
      $(call handoff_source_$(1),$(level))/final.v \
      $(foreach corner,slow fast,$(call handoff_source_$(1),$(level))/final_$(corner).spef) \
      $(foreach mode,$(MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$(1)/$(level)_$(mode)$(grade).sdc))) \
    $(call handoff_source_$(1),pgen_part)/abstract/pgen_part.lef \
    $(foreach corner,$(CORNERS),$(call handoff_source_$(1),pgen_part)/abstract/pgen_part_$(corner).lib) \
    $(call handoff_config_$(1),pgen_part) signoff/pgen_part_300.toml flow/write_budgets.py
	@mkdir -p $$(@D)/logs
	rm -f $$(@D)/*.spef
	$(foreach level,$(HANDOFF_LEVELS),\
	  cp $(call handoff_source_$(1),$(level))/final.gds $$(@D)/$(level).gds && \
	  cp $(call handoff_source_$(1),$(level))/final.v $$(@D)/$(level).v && \
	  cp $(call handoff_source_$(1),$(level))/final_slow.spef $$(@D)/$(level)_slow.spef && \
	  cp $(call handoff_source_$(1),$(level))/final_fast.spef $$(@D)/$(level)_fast.spef && ) true
	cp $(call handoff_source_$(1),pgen_part)/abstract/pgen_part.lef $$(@D)/pgen_part.lef
	$(foreach corner,$(CORNERS),cp $(call handoff_source_$(1),pgen_part)/abstract/pgen_part_$(corner).lib $$(@D)/ &&) true
	$(PYTHON) flow/write_budgets.py $(call handoff_config_$(1),pgen_part) $$(@D)/pgen_part_budgets.csv
	$(PYTHON) flow/write_budgets.py signoff/pgen_part_300.toml $$(@D)/pgen_part_300_budgets.csv
	{ echo "# Hand-off views, variant $(1), from commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	  echo "# LEVEL_slow.spef and LEVEL_fast.spef: extraction at maximum and minimum RC (capacitance x1.12, x0.88)"; \
	  echo "# LEVEL_MODE_250.sdc at 8 ns and LEVEL_MODE_300.sdc at 6.666 ns"; \
	  (cd $$(@D) && sha256sum $$$$(ls -p | grep -v -e / -e MANIFEST)); } > $$@.new && mv $$@.new $$@

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach grade,$(HANDOFF_GRADES),
$(HANDOFF)/$(1)/$(level)_$(mode)$(grade).sdc: $(call handoff_source_$(1),$(level))/final.odb $(call sdc_files,$(level)) flow/write_sdc.tcl
	@mkdir -p $$(@D)/logs
	env $$(call pnr_env,$(level)) BUILD_DIR=$(call handoff_source_$(1),$(level)) INPUT=$$< OUTPUT=$$@ \
	    MODE_SDC=$(call mode_sdc,$(level),$(mode)) VCLK_PERIOD=$(grade_period$(grade)) \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/$(level)_$(mode)$(grade)_sdc.log flow/write_sdc.tcl
)))
endef

$(eval $(call handoff_variant,frozen))

# -----------------------------------------------------------------------------
# Labelled floorplan pictures for the documents
# -----------------------------------------------------------------------------

PYTHON_EXE   ?= /opt/eda/bin/python3
PICTURE_LEFS := $(STDCELL_LEF) $(wildcard $(SRAM_DIR)/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef) $(PART)/abstract/pgen_part.lef

.PHONY: doc-pictures

# Layout picture of the routed top for the README, about 1,000 pixels wide
README_PICTURE_RESOLUTION := 3.6

$(BUILD)/pgen_top/reports/layout_top.png: $(BUILD)/pgen_top/final.def $(PART)/abstract/pgen_part.lef \
    $(BUILD)/pgen_top/sig/picture.sig
	env $(call pnr_env,pgen_top) INPUT=$< OUTPUT=$@ RESOLUTION=$(README_PICTURE_RESOLUTION) \
	    $(VIEWER_RUN) -log $(BUILD)/pgen_top/logs/layout_picture.log flow/picture.tcl

doc-pictures: $(BUILD)/pgen_part/final.def $(BUILD)/pgen_top/final.def $(PART)/abstract/pgen_part.lef \
    $(BUILD)/pgen_top/reports/layout_top.png
	cp $(BUILD)/pgen_top/reports/layout_top.png doc/layout_top.png
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(BUILD)/pgen_part/final.def --lef $(PICTURE_LEFS) --width 700 \
	    --title "pgen_part, 880 x 1,397.3 um" --output doc/floorplan_pgen_part.png \
	    --north "north edge: issue and pattern-load buses, fail outputs, scan, BIST" \
	    --south "south edge: fmt_ outputs and cmp_ inputs" \
	    --note "150,1000,read logic" --note "580,1000,read logic" \
	    --note "250,350,FIFO, packer, expansion," --note "250,310,expect delay, compare, counters"
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(BUILD)/pgen_top/final.def --lef $(PICTURE_LEFS) --width 1800 \
	    --title "pgen_top, 3,600 x 1,816.9 um" --output doc/floorplan_pgen_top.png \
	    --north "north edge: ahb_ pins at x = 20 to 400 um, clocks, resets, scan, BIST"
