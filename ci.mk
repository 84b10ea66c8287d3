# -----------------------------------------------------------------------------
# ci.mk : continuous integration and sign-off targets
# -----------------------------------------------------------------------------

LEVELS       := pgen_part pgen_top
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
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

# Lock, design, bench, coverage and mutants at both levels
ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$(level) &&) true

# Full-size flow through detailed routing and GDS, with the routed layouts
# held to the limits and the pending list: unconstrained endpoints,
# constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router markers and negative slack
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

ci-flow:
	$(MAKE) final THREADS=$(THREADS)
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --only $(LAYOUT_CHECKS) --out $(CI_OUT)/layout_$(level) &&) true

# Constraints and taps on the placed designs
ci-early: ci-flow
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --early $(BUILD)/$(level)/placed.def --out $(CI_OUT)/early_$(level) &&) true

# Floorplan and scan targets, and equivalence of the last netlists
ci-checks: ci-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(foreach level,$(LEVELS),$(MAKE) equiv LEVEL=$(level) THREADS=$(THREADS) &&) true

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from a clean build to GDS, then the whole sign-off of each level
# and the project's own checks. Outside CI.

signoff:
	$(MAKE) clean
	$(MAKE) final THREADS=$(THREADS)
	$(SIGNOFF) run signoff/pgen_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/pgen_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) scan-sim LEVEL=pgen_part
	$(MAKE) scan-sim LEVEL=pgen_top
	$(MAKE) xcheck
	$(MAKE) flat-timing
	$(MAKE) check-floorplan
	$(foreach level,$(LEVELS),$(MAKE) equiv LEVEL=$(level) THREADS=$(THREADS) &&) true
