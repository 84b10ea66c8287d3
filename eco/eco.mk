# -----------------------------------------------------------------------------
# eco.mk : patched sources, synthesis and bench of the ECO
# -----------------------------------------------------------------------------

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_TREES   := rtl tb tests model doc designs constraints tools/bench.mk
ECO_PATCHES  = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_LEVELS  := pgen_part pgen_top
ECO_SYNTH   := $(foreach level,$(ECO_LEVELS),$(ECO_BUILD)/$(level)/1_synth.v)

# Release 1.1's fix: the same copy with the fix's own patches applied after
# the ECO's. Only the top changes.
FIX_BUILD   := $(BUILD)/fix
FIX_SRC     := $(FIX_BUILD)/src
FIX_PATCHES  = $(ECO_PATCHES) eco/fix.patch $(wildcard eco/fix_tb.patch)
FIX_LEVELS  := pgen_top
FIX_SYNTH   := $(foreach level,$(FIX_LEVELS),$(FIX_BUILD)/$(level)/1_synth.v)

.PHONY: eco-src eco-synth eco-bench eco-cones eco-clean fix-src fix-synth fix-bench fix-cones fix-clean

# -----------------------------------------------------------------------------
# Patched copy and its synthesis: $(1) build folder, $(2) patches, $(3) levels
# -----------------------------------------------------------------------------
# The copy is rebuilt from scratch whenever a patch or a frozen file changes
# in content, so a patch is never applied twice. The case images of the new
# runs are generated in the copy by the patched generator. Synthesis uses the
# same script and settings as a level's own, run inside the copy so that
# every file list entry resolves to a patched source.

define patched_copy
$(1)/sig/src.sig: FORCE
	@mkdir -p $$(@D)
	@find $$(ECO_TREES) $(2) -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(1)/src/.patched: $(1)/sig/src.sig
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r --parents $$(ECO_TREES) $(1)/src/
	for patch in $(2); do \
	  echo "applying $$$$patch"; \
	  patch -p1 -s -d $(1)/src --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	cd $(1)/src && $$(PYTHON) model/gen_cases.py --out tests/cases > /dev/null
	cp $$< $$@

$(foreach level,$(3),$(1)/$(level)/sig/synth.sig): $(1)/%/sig/synth.sig: $(1)/src/.patched FORCE
	@mkdir -p $$(@D)
	@cd $(1)/src && { echo "$$(TOOL_VERSIONS) threads=$$(THREADS) $$($$*_MACROS) $$($$*_BLACK_BOXES) $$(DONT_USE)"; \
	    cat $$(abspath $$(SYNTH_SCRIPT)) $$($$*_FILE_LIST) $$$$(sed -e 's://.*::' -e '/^\s*[#+]/d' $$($$*_FILE_LIST)) \
	        $$(call sdc_files,$$*); } | sha256sum > $$(abspath $$@).new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(foreach level,$(3),$(1)/$(level)/1_synth.v): $(1)/%/1_synth.v: $(1)/%/sig/synth.sig
	@mkdir -p $$(@D)/logs $$(@D)/reports
	cd $(1)/src && env TOP=$$* NETLIST=$$(abspath $$@) REPORT_DIR=$$(abspath $$(@D))/reports THREADS=$$(THREADS) \
	    FILE_LIST=$$(abspath $(1)/src)/$$($$*_FILE_LIST) \
	    SDC_FILE=$$(call mode_sdc,$$*,flow) SDC_READ_DIR=/opt/signoff SYNTH_EFFORT=medium \
	    BLACK_BOXES="$$($$*_BLACK_BOXES)" \
	    STDCELL_LIB=$$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    MACRO_LIBS="$$(foreach macro,$$($$*_MACROS),$$(SRAM_DIR)/lib/$$(macro)_slow_1p08V_125C.lib)" \
	    MACRO_LEFS="$$(foreach macro,$$($$*_MACROS),$$(SRAM_DIR)/lef/$$(macro).lef)" \
	    $$(SYNTH) $$(abspath $$(SYNTH_SCRIPT)) > $$(abspath $$(@D))/logs/1_synth.log 2>&1 \
	    || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
	$$(PYTHON) flow/count_cells.py $$@ $$* > $$(@D)/reports/synth_counts.txt
endef

$(eval $(call patched_copy,$(ECO_BUILD),$(ECO_PATCHES),$(ECO_LEVELS)))
$(eval $(call patched_copy,$(FIX_BUILD),$(FIX_PATCHES),$(FIX_LEVELS)))

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_SYNTH)
fix-src: $(FIX_SRC)/.patched
fix-synth: $(FIX_SYNTH)

# -----------------------------------------------------------------------------
# Bench and changed cones
# -----------------------------------------------------------------------------

# Every frozen bench run and the ECO's own on the patched sources
ECO_BENCH_RUNS := workload short match flow flog random vreset hreset loadback mbist mbist_fault mbist_coupling \
                  eco_invert_each eco_mask_each eco_masked eco_invert eco_return eco_access eco_resets

eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) -f tools/bench.mk bench-all BENCH_DIR=$(abspath $(ECO_BUILD))/bench \
	    BENCH_THREADS=$(THREADS) BENCH_RUNS="$(ECO_BENCH_RUNS)"
	grep -H '^FIGURE' $(ECO_BUILD)/bench/*.log

# Registers whose fan-in cone differs between the frozen and patched netlists,
# in function (proved per register pin) or in gates only
eco-cones: $(ECO_SYNTH) $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/1_synth.v)
	$(foreach level,$(ECO_LEVELS),$(PYTHON) eco/cones.py --top $(level) \
	    --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(BUILD)/$(level)/1_synth.v $(ECO_BUILD)/$(level)/1_synth.v > $(ECO_BUILD)/$(level)/reports/cones.txt \
	    && sed -n '1,/^Same function/p' $(ECO_BUILD)/$(level)/reports/cones.txt &&) true

# The fix's runs, beside every run above, on the fix's copy
FIX_RUNS       := fix_pulse_read fix_pulse_write fix_pulse_width fix_pulse_after fix_vreset fix_hreset
FIX_BENCH_RUNS  = $(ECO_BENCH_RUNS) $(FIX_RUNS)

fix-bench: fix-src
	$(MAKE) -C $(FIX_SRC) -f tools/bench.mk bench-all BENCH_DIR=$(abspath $(FIX_BUILD))/bench \
	    BENCH_THREADS=$(THREADS) BENCH_RUNS="$(FIX_BENCH_RUNS)"

# Registers whose fan-in cone differs between the ECO's and the fix's netlists
fix-cones: $(FIX_SYNTH) $(ECO_BUILD)/pgen_top/1_synth.v
	$(PYTHON) eco/cones.py --top pgen_top --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(ECO_BUILD)/pgen_top/1_synth.v $(FIX_BUILD)/pgen_top/1_synth.v > $(FIX_BUILD)/pgen_top/reports/cones.txt
	sed -n '1,/^Same function/p' $(FIX_BUILD)/pgen_top/reports/cones.txt

eco-clean:
	rm -rf $(ECO_BUILD) $(FIX_BUILD)

fix-clean:
	rm -rf $(FIX_BUILD)
