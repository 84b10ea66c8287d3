# -----------------------------------------------------------------------------
# power.mk : power table by unit, cell class, register group and clock tree
# -----------------------------------------------------------------------------

include tools/power_sim.mk

.PHONY: power-table power-table-bad

POWER_CONFIGS   := pgen_part pgen_top pgen_part_300 pgen_top_300
# Sign-off folders over the workload window, one a configuration
POWER_SIGNOFF   ?= $(BUILD)/signoff
# Whole runs of the same layout, one folder a configuration; none where empty
POWER_WHOLE     ?=
POWER_NETLIST_pgen_part ?= $(BUILD)/pgen_part/final.v
POWER_NETLIST_pgen_top  ?= $(BUILD)/pgen_top/final.v
POWER_WORK      ?= $(BUILD)/power
POWER_BAD_CASE  := tests/cases/power_bad_instances.tsv

$(foreach config,$(POWER_CONFIGS),$(eval POWER_RUN_$(config) ?= $(POWER_SIGNOFF)/$(config)))
$(foreach config,$(POWER_CONFIGS),$(eval POWER_WHOLE_$(config) ?= $(if $(POWER_WHOLE),$(POWER_WHOLE)/$(config))))

power_level  = $(patsubst %_300,%,$(1))
power_grade  = $(if $(filter %_300,$(1)),_300)
power_period = $(if $(filter %_300,$(1)),6.666,8)
power_lefs   = $(STDCELL_LEF) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Register loads of the RTL run at period $*
POWER_SIM_SOURCES = $(call rtl_sources,pgen_top) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) tests/power_dump.sv \
                    tools/power_sim.mk flow/register_loads.py

$(POWER_WORK)/loads_%.tsv: $(POWER_SIM_SOURCES)
	@mkdir -p $(POWER_WORK)/sim_$*
	$(call POWER_SIM_RUN,$(POWER_WORK)/sim_$*,$*,$(POWER_WORK)/workload_$*.vcd) > $(POWER_WORK)/workload_$*.log 2>&1 \
	    || { tail -20 $(POWER_WORK)/workload_$*.log; exit 1; }
	$(PYTHON) flow/register_loads.py --vcd $(POWER_WORK)/workload_$*.vcd --scope $(POWER_SIM_TOP).tb.dut \
	    --clock vclk=$(POWER_SIM_TOP).tb.vclk --clock hclk=$(POWER_SIM_TOP).tb.hclk \
	    --bench-log $(POWER_WORK)/workload_$*.log --output $@

# One configuration's table: $(1) configuration
power_table_run = $(PYTHON) flow/power_table.py --config $(1) --level $(call power_level,$(1)) \
    --netlist $(POWER_NETLIST_$(call power_level,$(1))) --lef $(call power_lefs,$(call power_level,$(1))) \
    $(foreach block,$($(call power_level,$(1))_BLOCKS),--block $(block)=$(POWER_NETLIST_$(block)) \
        --block-report $(block)=$(POWER_RUN_$(block)$(call power_grade,$(1)))/report.json \
        $(if $(POWER_WHOLE_$(1)),--whole-block-report $(block)=$(POWER_WHOLE_$(block)$(call power_grade,$(1)))/report.json)) \
    --window $(POWER_RUN_$(1)) $(if $(POWER_WHOLE_$(1)),--whole $(POWER_WHOLE_$(1))) \
    --loads $(POWER_WORK)/loads_$(call power_period,$(1)).tsv \
    $(if $(filter pgen_part,$(call power_level,$(1))),--load-scope u_part0) \
    --output $(BUILD)/$(call power_level,$(1))/reports/power_table_$(1).txt

power-table: $(POWER_WORK)/loads_8.tsv $(POWER_WORK)/loads_6.666.tsv
	$(foreach config,$(POWER_CONFIGS),$(call power_table_run,$(config)) &&) true

# The table must refuse a cut-off table of instance power, on that fault
power-table-bad: $(POWER_WORK)/loads_8.tsv
	@mkdir -p $(POWER_WORK)/bad && rm -f $(POWER_WORK)/bad/power_table.txt
	! $(PYTHON) flow/power_table.py --config pgen_part --level pgen_part --netlist $(POWER_NETLIST_pgen_part) \
	    --lef $(call power_lefs,pgen_part) --window $(POWER_RUN_pgen_part) --instances $(POWER_BAD_CASE) \
	    --loads $(POWER_WORK)/loads_8.tsv --output $(POWER_WORK)/bad/power_table.txt > $(POWER_WORK)/bad/power_table.log 2>&1
	cat $(POWER_WORK)/bad/power_table.log
	test ! -e $(POWER_WORK)/bad/power_table.txt
	grep -q "^power_table pgen_part: FAIL $(POWER_BAD_CASE): the last line has no end, the file is cut off$$" \
	    $(POWER_WORK)/bad/power_table.log
	@echo "power-table-bad: the cut-off table of $(POWER_BAD_CASE) was refused, with no table written"
