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
    SDC_FILE=$(call mode_sdc,$(1),flow) SDC_READ_DIR=/opt/signoff \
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
