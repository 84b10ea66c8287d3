# -----------------------------------------------------------------------------
# ci.mk : continuous integration and sign-off targets
# -----------------------------------------------------------------------------

LEVELS       := pgen_part pgen_top
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
CI_OUT       := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-checks signoff

# -----------------------------------------------------------------------------
# Integration
# -----------------------------------------------------------------------------

ci: ci-model ci-function ci-flow ci-early ci-checks

# Model tests, and the committed case images equal to a fresh generation
ci-model:
	$(PYTHON) -m pytest -q model
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	$(PYTHON) model/gen_cases.py --out $(CI_OUT)/cases
	diff -q <(cd tests/cases && ls *.hex) <(cd $(CI_OUT)/cases && ls *.hex)
	for image in $(CI_OUT)/cases/*.hex; do cmp $$image tests/cases/$$(basename $$image) || exit 1; done

# Lock, design, bench, coverage and mutants at both levels, and the bench
# again at the faster grade's period
ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$(level) &&) true
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level)_300.toml -j $(SIGNOFF_JOBS) \
	    --only design,bench --out $(CI_OUT)/function_$(level)_300 &&) true

# Full-size flow through detailed routing and GDS, with the routed layouts
# held to the limits and the pending list: unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router markers and negative slack
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

ci-flow:
	$(MAKE) final THREADS=$(THREADS)
	$(foreach level,$(LEVELS) $(addsuffix _300,$(LEVELS)),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --only $(LAYOUT_CHECKS) --out $(CI_OUT)/layout_$(level) &&) true

# Constraints and taps on the placed designs
ci-early: ci-flow
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --early $(BUILD)/$(level)/placed.def --out $(CI_OUT)/early_$(level) &&) true

# Area table, floorplan and scan targets, the SRAMs' A_BIST_EN bounds, their
# write controls against a reset, and equivalence of the last netlists
ci-checks: ci-flow
	$(MAKE) area-table
	$(MAKE) check-floorplan THREADS=$(THREADS)
	$(MAKE) check-floorplan-bad THREADS=$(THREADS)
	$(MAKE) bist-enable THREADS=$(THREADS)
	$(MAKE) sram-inputs THREADS=$(THREADS)
	$(foreach level,$(LEVELS),$(MAKE) equiv LEVEL=$(level) THREADS=$(THREADS) &&) true

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from a clean build to GDS, then the whole sign-off of each level
# at both grades on the same layout: 250 Mvector/s at 8 ns and 300 Mvector/s
# at 6.666 ns. A top's run follows its partition's run of the same grade,
# whose report it reads. Then the project's own checks at both periods and
# the hand-off views. Outside CI.

SIGNOFF_CONFIGS := pgen_part pgen_top pgen_part_300 pgen_top_300
SIGNOFF_CHECKS  := scan-sim-pgen_part scan-sim-pgen_top xcheck flat-timing flat-timing-300 area-table check-floorplan \
                   bist-enable sram-inputs equiv-pgen_part equiv-pgen_top checks-bad power-table power-table-bad

.PHONY: signoff signoff-runs signoff-checks $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(SIGNOFF_CHECKS)

signoff:
	$(MAKE) clean
	$(MAKE) final THREADS=$(THREADS)
	$(MAKE) -j 2 signoff-runs THREADS=$(THREADS)
	$(MAKE) -k signoff-checks THREADS=$(THREADS)
	$(MAKE) handoff THREADS=$(THREADS)

# The two grades' chains side by side
signoff-runs: signoff-pgen_top signoff-pgen_top_300

$(addprefix signoff-,$(SIGNOFF_CONFIGS)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(@:signoff-%=%).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF) ' $(BUILD)/signoff-$(@:signoff-%=%).log; exit $$status

signoff-pgen_top: signoff-pgen_part
signoff-pgen_top_300: signoff-pgen_part_300

# Release bars on all four configurations, after make signoff. Nothing may
# be open, and the extra bench runs count for neither coverage nor mutants.
RELEASE_CONFIGS := $(SIGNOFF_CONFIGS)

.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))

release:
	$(MAKE) -j 2 $(addprefix release-,$(RELEASE_CONFIGS)) THREADS=$(THREADS)

$(addprefix release-,$(RELEASE_CONFIGS)):
	$(SIGNOFF) run signoff/$(@:release-%=%).toml --release -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/release_$(@:release-%=%) > $(BUILD)/release-$(@:release-%=%).log 2>&1; \
	    status=$$?; grep -E '^(FAIL|OPEN|ERROR|SIGNOFF) ' $(BUILD)/release-$(@:release-%=%).log; exit $$status

# -----------------------------------------------------------------------------
# Own checks of the sign-off run
# -----------------------------------------------------------------------------

signoff-checks: $(SIGNOFF_CHECKS)

$(filter scan-sim-pgen_%,$(SIGNOFF_CHECKS)): scan-sim-%:
	$(MAKE) scan-sim LEVEL=$*

$(filter equiv-pgen_%,$(SIGNOFF_CHECKS)): equiv-%:
	$(MAKE) equiv LEVEL=$* THREADS=$(THREADS)

# Flat timing of the same layout at the faster grade's period
flat-timing-300:
	$(MAKE) flat-timing FLAT_NAME=flat-timing-300 FLAT_VCLK_PERIOD=6.666
