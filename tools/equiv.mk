# -----------------------------------------------------------------------------
# equiv.mk : equivalence of the last netlist with the RTL
# -----------------------------------------------------------------------------

EQCHECK         := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)
EQCHECK_BUDGET  ?= 1800
EQCHECK_NETLIST ?= $(call last_netlist,$(LEVEL))

pgen_part_CLOCKS := vclk
pgen_top_CLOCKS  := vclk hclk

# Environment of the flow's synthesis of level $(1), as the Makefile sets it
eqcheck_synth_env = TOP=$(1) REPORT_DIR=$(2) THREADS=$(THREADS) FILE_LIST=$($(1)_FILE_LIST) \
    SDC_FILE=$(call mode_sdc,$(1),flow) SDC_READ_DIR=/opt/signoff SYNTH_EFFORT=medium \
    BLACK_BOXES="$($(1)_BLACK_BOXES)" \
    STDCELL_LIB=$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
    MACRO_LEFS="$(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)"

# $(1) level, $(2) netlist, $(3) work folder, $(4) report
equiv_run = mkdir -p $(3) && env $(call eqcheck_synth_env,$(1),$(3)) LEVEL=$(1) NETLIST=$(2) WORK=$(3) REPORT=$(4) \
    FLOW_NETLIST=$(BUILD)/$(1)/1_synth.v CLOCKS="$($(1)_CLOCKS)" BUDGET=$(EQCHECK_BUDGET) \
    VERSIONS="$(EQCHECK_VERSION); $(SYNTH_VERSION)" bash tools/eqcheck/run.sh

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

equiv:
	$(call netlist_ready,$(LEVEL),$(EQCHECK_NETLIST))
	$(call equiv_run,$(LEVEL),$(EQCHECK_NETLIST),$(CHECKS)/eqcheck-$(LEVEL),$(CHECKS)/eqcheck-$(LEVEL).txt)

# -----------------------------------------------------------------------------
# ECO and fix
# -----------------------------------------------------------------------------
# The variant's routed netlist, or netlist $(4), against its patched RTL,
# with the patched synthesis as the flow's netlist. The patched copy's file
# list names its sources from the copy's root, so a rooted list is written
# first. EQUIV_VARIANT is eco (release 1.0's ECO) or fix (release 1.1's).

EQUIV_VARIANT     ?= eco
ECO_SOURCES       ?= $(BUILD)/$(EQUIV_VARIANT)/src
EQUIV_BAD_NETLIST ?= $(BUILD)/$(LEVEL)/final.v
eco_file_list      = $(CHECKS)/eqcheck-$(EQUIV_VARIANT)-$(1).f

equiv_eco_run = mkdir -p $(2) && sed -E 's:^(\s*)(rtl/):\1$(ECO_SOURCES)/\2:' $(ECO_SOURCES)/$($(1)_FILE_LIST) > $(call eco_file_list,$(1)) && \
    env $(call eqcheck_synth_env,$(1),$(2)) FILE_LIST=$(call eco_file_list,$(1)) LEVEL=$(1) \
    NETLIST=$(or $(4),$(BUILD)/$(EQUIV_VARIANT)/$(1)/final.v) WORK=$(2) REPORT=$(3) \
    FLOW_NETLIST=$(BUILD)/$(EQUIV_VARIANT)/$(1)/1_synth.v \
    CLOCKS="$($(1)_CLOCKS)" BUDGET=$(EQCHECK_BUDGET) VERSIONS="$(EQCHECK_VERSION); $(SYNTH_VERSION)" bash tools/eqcheck/run.sh

.PHONY: equiv-eco

equiv-eco:
	test -f $(BUILD)/$(EQUIV_VARIANT)/$(LEVEL)/final.v && test -f $(ECO_SOURCES)/$($(LEVEL)_FILE_LIST)
	$(call equiv_eco_run,$(LEVEL),$(CHECKS)/eqcheck-$(EQUIV_VARIANT)-$(LEVEL),$(CHECKS)/eqcheck-$(EQUIV_VARIANT)-$(LEVEL).txt)

# The variant must reject the netlist that lacks its change: the signed-off
# one for the ECO, the ECO's for the fix
.PHONY: equiv-eco-bad

equiv-eco-bad:
	test -f $(EQUIV_BAD_NETLIST) && test -f $(ECO_SOURCES)/$($(LEVEL)_FILE_LIST)
	! ( $(call equiv_eco_run,$(LEVEL),$(CHECKS)/eqcheck-$(EQUIV_VARIANT)-bad-$(LEVEL),$(CHECKS)/eqcheck-$(EQUIV_VARIANT)-bad-$(LEVEL).txt,$(EQUIV_BAD_NETLIST)) ) > /dev/null
	grep -q "FAIL (not equivalent)" $(CHECKS)/eqcheck-$(EQUIV_VARIANT)-bad-$(LEVEL).txt
	@echo "equiv-eco-bad: $(EQUIV_BAD_NETLIST) was rejected against the $(EQUIV_VARIANT) RTL"
