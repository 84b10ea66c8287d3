# -----------------------------------------------------------------------------
# checks.mk : scan, X, flat timing and equivalence checks
# -----------------------------------------------------------------------------

include tools/sim.mk
include tools/equiv.mk

CHECKS       := $(BUILD)/checks

.PHONY: scan-sim xcheck flat-timing equiv sram-inputs checks-bad

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The last netlist of the flow: the routed one once it exists, otherwise the
# placed and stitched database written out as Verilog. Both are read where the
# flow left them and never rebuilt from here.

placed_netlist = $(CHECKS)/netlist/$(1)_placed.v
last_netlist   = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(call placed_netlist,$(1)))

# Shell step that makes netlist $(2) of level $(1) ready, writing it from the
# placed database when it is the placed one
netlist_ready = $(if $(filter $(call placed_netlist,$(1)),$(2)),\
    test -f $(BUILD)/$(1)/3_3_place.odb && mkdir -p $(CHECKS)/netlist && \
    env INPUT=$(BUILD)/$(1)/3_3_place.odb OUTPUT=$(2) $(PNR_RUN) -log $(CHECKS)/netlist/$(1)_placed.log \
        checks/write_netlist.tcl > /dev/null,\
    test -f $(2))

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# At the top the partitions' chains run through u_part0 to u_part3 on scan
# ports 0 to 31, eight a partition, and the top's own on 32 to 39.

SCAN_NETLIST       ?= $(call last_netlist,$(LEVEL))
SCAN_BUILD         ?= $(BUILD)
SCAN_NAME          ?= scan-sim-$(LEVEL)
SCAN_PART_NETLIST  ?= $(call last_netlist,pgen_part)
SCAN_BLOCKS_pgen_top := u_part0:0 u_part1:8 u_part2:16 u_part3:24

scan_options = --level $(1) --netlist $(2) --chains $(SCAN_BUILD)/$(1)/scan_chains.txt \
    $(if $(SCAN_BLOCKS_$(1)),$(addprefix --block ,$(SCAN_BLOCKS_$(1))) \
        --block-netlist $(SCAN_PART_NETLIST) --block-chains $(SCAN_BUILD)/pgen_part/scan_chains.txt) \
    --models $(call sram_models,$(sort $($(1)_MACROS) $(foreach block,$($(1)_BLOCKS),$($(block)_MACROS)))) \
    --simulator "$(SIM_GATES_RUN)" --simulator-version "$(SIM_VERSION)"

scan-sim:
	$(call netlist_ready,$(LEVEL),$(SCAN_NETLIST))
	$(if $(SCAN_BLOCKS_$(LEVEL)),$(call netlist_ready,pgen_part,$(SCAN_PART_NETLIST)))
	$(PYTHON) checks/scan_sim.py $(call scan_options,$(LEVEL),$(SCAN_NETLIST)) \
	    --work $(CHECKS)/$(SCAN_NAME) --report $(CHECKS)/$(SCAN_NAME).txt

# -----------------------------------------------------------------------------
# Unknown outputs after reset
# -----------------------------------------------------------------------------

XCHECK_MODELS := $(sort $(wildcard tb/models/*.sv))

xcheck:
	$(PYTHON) checks/xcheck.py --file-list rtl/files.f --models $(XCHECK_MODELS) \
	    --simulator "$(SIM_RTL_RUN)" --simulator-version "$(SIM_VERSION)" \
	    --work $(CHECKS)/xcheck --report $(CHECKS)/xcheck.txt

# -----------------------------------------------------------------------------
# Flat timing of both levels
# -----------------------------------------------------------------------------
# One session for each corner and mode. FLAT_PREROUTE=1 accepts a level
# without SPEF, and the report then says that it has no parasitics.

FLAT_TOP_NETLIST  ?= $(call last_netlist,pgen_top)
FLAT_PART_NETLIST ?= $(call last_netlist,pgen_part)
# The flow extracts each corner once; CORNER in a path stands for it
FLAT_TOP_SPEF     ?= $(BUILD)/pgen_top/final_CORNER.spef
FLAT_PART_SPEF    ?= $(BUILD)/pgen_part/final_CORNER.spef
FLAT_PREROUTE     ?= 0
FLAT_CLOCK_TREE   ?= $(if $(filter %/final.v,$(FLAT_TOP_NETLIST)),1,0)
FLAT_CORNERS      ?= slow fast
FLAT_NAME         ?= flat-timing
FLAT_VCLK_PERIOD  ?= 8.0

flat_timing_env = VCLK_PERIOD=$(FLAT_VCLK_PERIOD) CORNER=$(1) MODE=$(2) MODE_SDC=$(call mode_sdc,pgen_top,$(2)) OUTPUT=$(CHECKS)/$(FLAT_NAME)/$(1)_$(2).txt \
    MACROS="$(sort $(pgen_top_MACROS) $(pgen_part_MACROS))" TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    PART_NETLIST=$(FLAT_PART_NETLIST) PART_INSTANCES="u_part0 u_part1 u_part2 u_part3" \
    TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) PART_SPEF=$(subst CORNER,$(1),$(FLAT_PART_SPEF)) PREROUTE=$(FLAT_PREROUTE) CLOCK_TREE=$(FLAT_CLOCK_TREE)

flat-timing:
	$(call netlist_ready,pgen_top,$(FLAT_TOP_NETLIST))
	$(call netlist_ready,pgen_part,$(FLAT_PART_NETLIST))
	@mkdir -p $(CHECKS)/$(FLAT_NAME)
	@rm -f $(CHECKS)/$(FLAT_NAME)/*.txt
	@{ echo "$(FLAT_NAME) pgen_top with pgen_part in u_part0 to u_part3"; echo; \
	   echo "Read: $(FLAT_TOP_NETLIST)"; echo "      $(FLAT_PART_NETLIST)"; \
	   echo "      constraints/pgen_top/MODE.sdc for $(MODES), cell and SRAM Liberty of each corner"; \
	   echo; } > $(CHECKS)/$(FLAT_NAME).txt
	status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(MODES); do \
	  env $(call flat_timing_env,$${corner},$${mode}) $(PNR_RUN) -log $(CHECKS)/$(FLAT_NAME)/$${corner}_$${mode}.log \
	      checks/flat_timing.tcl > /dev/null 2>&1; \
	  cat $(CHECKS)/$(FLAT_NAME)/$${corner}_$${mode}.txt >> $(CHECKS)/$(FLAT_NAME).txt 2>/dev/null \
	      || echo "flat_timing $$corner $$mode: FAIL (no report, $(CHECKS)/$(FLAT_NAME)/$${corner}_$${mode}.log)" \
	         >> $(CHECKS)/$(FLAT_NAME).txt; \
	  grep -q "^flat_timing $$corner $$mode: PASS" $(CHECKS)/$(FLAT_NAME)/$${corner}_$${mode}.txt 2>/dev/null || status=1; \
	done; done; \
	{ echo; echo "Not checked: crosstalk, the typical corner, port budgets against the partition's own."; echo; \
	  echo "$(FLAT_NAME): $$([ $$status = 0 ] && echo PASS || echo FAIL)"; } >> $(CHECKS)/$(FLAT_NAME).txt; \
	cat $(CHECKS)/$(FLAT_NAME).txt; exit $$status

# -----------------------------------------------------------------------------
# SRAM write controls
# -----------------------------------------------------------------------------
# Every write enable and port select of the 22 SRAMs, on both synthesized
# netlists, may only fall as a vclk reset clears its registers. The top reads
# the partition's slow timing view for its four instances.

STA            ?= sta
STA_RUN         = $(STA) -no_init -exit
SRAM_INPUTS_LIBS_pgen_part :=
SRAM_INPUTS_LIBS_pgen_top  := $(BUILD)/pgen_part/abstract/pgen_part_slow.lib

# $(1) top, $(2) netlist, $(3) block timing views, $(4) report
sram_inputs_run = env TOP=$(1) NETLIST=$(2) BLOCK_LIBS="$(3)" REPORT=$(4) $(STA_RUN) checks/sram_inputs.tcl

# The netlists and the view are read where the flow left them, never rebuilt
sram-inputs:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in pgen_part pgen_top; do \
	  rm -f $(CHECKS)/sram-inputs-$$level.txt; \
	  libs=$$([ $$level = pgen_top ] && echo "$(SRAM_INPUTS_LIBS_pgen_top)"); \
	  $(call sram_inputs_run,$$level,$(BUILD)/$$level/1_synth.v,$$libs,$(CHECKS)/sram-inputs-$$level.txt) \
	      > $(CHECKS)/sram-inputs-$$level.log 2>&1; \
	  grep -q "^sram_inputs $$level: PASS" $(CHECKS)/sram-inputs-$$level.txt 2>/dev/null || status=1; \
	  grep "^sram_inputs $$level:" $(CHECKS)/sram-inputs-$$level.txt 2>/dev/null \
	      || echo "sram_inputs $$level: FAIL (no report, $(CHECKS)/sram-inputs-$$level.log)"; \
	done; \
	echo "sram-inputs: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each check must fail on its case from tests/cases, and for the fault put
# in, not for a failure to run.

BAD := $(CHECKS)/bad

# $(1) check, $(2) shell test that passes when the fault was found
define bad_case
	if $(2); then echo "$(1): the fault was detected" | tee -a $(CHECKS)/checks-bad.txt; \
	else echo "$(1): the fault was NOT detected" | tee -a $(CHECKS)/checks-bad.txt; status=1; fi
endef

checks-bad:
	$(call netlist_ready,pgen_part,$(SCAN_PART_NETLIST))
	@mkdir -p $(BAD)
	@echo "checks-bad: each check run on its bad input from tests/cases" > $(CHECKS)/checks-bad.txt
	@status=0; \
	$(call bad_case,scan-sim (tests/cases/scan_bad_pgen_part.txt on $(SCAN_PART_NETLIST)),\
	    $(PYTHON) checks/mutate_netlist.py $(SCAN_PART_NETLIST) tests/cases/scan_bad_pgen_part.txt $(BAD)/scan_pgen_part.v && \
	    ! $(PYTHON) checks/scan_sim.py $(call scan_options,pgen_part,$(BAD)/scan_pgen_part.v) \
	        --work $(BAD)/scan-sim --report $(BAD)/scan-sim.txt > /dev/null && \
	    grep -q "FAIL .[0-9]* of [0-9]* chains failed" $(BAD)/scan-sim.txt); \
	$(call bad_case,xcheck (tests/cases/xcheck_bad_pgen_ahb.sed on rtl/top/pgen_ahb.sv),\
	    sed -f tests/cases/xcheck_bad_pgen_ahb.sed rtl/top/pgen_ahb.sv > $(BAD)/pgen_ahb.sv && \
	    ! cmp -s rtl/top/pgen_ahb.sv $(BAD)/pgen_ahb.sv && \
	    sed 's|^rtl/top/pgen_ahb.sv|$(BAD)/pgen_ahb.sv|' rtl/files.f > $(BAD)/files.f && \
	    grep -q "^$(BAD)/pgen_ahb.sv" $(BAD)/files.f && \
	    ! $(PYTHON) checks/xcheck.py --file-list $(BAD)/files.f --models $(XCHECK_MODELS) \
	        --simulator "$(SIM_RTL_RUN)" --work $(BAD)/xcheck --report $(BAD)/xcheck.txt > /dev/null && \
	    grep -q "FAIL (outputs unknown: irq)" $(BAD)/xcheck.txt); \
	$(call bad_case,flat-timing (tests/cases/flat_timing_bad_pgen_part.spef in every partition),\
	    ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_NAME=bad/flat-timing \
	        FLAT_CORNERS=slow FLAT_PREROUTE=1 FLAT_PART_SPEF=tests/cases/flat_timing_bad_pgen_part.spef > /dev/null && \
	    grep -q "^flat_timing slow func: FAIL .*negative setup slack" $(BAD)/flat-timing.txt); \
	$(call bad_case,equivalence (tests/cases/equiv_bad_pgen_part.txt on $(SCAN_PART_NETLIST)),\
	    $(PYTHON) checks/mutate_netlist.py $(SCAN_PART_NETLIST) tests/cases/equiv_bad_pgen_part.txt $(BAD)/equiv_pgen_part.v && \
	    ! ( $(call equiv_run,pgen_part,$(BAD)/equiv_pgen_part.v,$(BAD)/equiv,$(BAD)/equiv.txt) ) > /dev/null && \
	    grep -q "FAIL (not equivalent)" $(BAD)/equiv.txt); \
	$(call bad_case,sram-inputs (tests/cases/sram_inputs_bad.v),\
	    $(call sram_inputs_run,sram_inputs_bad,tests/cases/sram_inputs_bad.v,,$(BAD)/sram-inputs.txt) > $(BAD)/sram-inputs.log 2>&1; \
	    grep -q "^FAIL  memory .*A_WEN .*rises as 1 reset register" $(BAD)/sram-inputs.txt && \
	    grep -q "^sram_inputs sram_inputs_bad: FAIL" $(BAD)/sram-inputs.txt); \
	$(call bad_case,bist-enable (tests/cases/bist_enable_bad.txt),\
	    ! $(PYTHON) flow/check_bist_enable.py $(addprefix --bound ,$(BIST_ENABLE_BOUNDS)) --report $(BAD)/bist-enable.txt \
	        tests/cases/bist_enable_bad.txt > /dev/null && \
	    grep -q "^FAIL slow   u_flog.u_flog_info.u_macro " $(BAD)/bist-enable.txt && \
	    grep -q "^pass slow   u_seq.u_iram_e0.u_macro " $(BAD)/bist-enable.txt); \
	exit $$status
