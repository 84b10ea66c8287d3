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

# Lock, design, bench, coverage and mutants at both levels, and every bench
# run on the fix's patched sources
ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$(level) &&) true
	$(MAKE) fix-bench THREADS=$(THREADS)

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
# Every level from a clean build to GDS with its spare cells, the ECO on each
# signed-off routed database and the top's metal-only fix on the ECO's, then
# the whole sign-off of every configuration and the project's own checks, and
# the hand-off views. A top's run follows its partition's, whose report it
# reads. Outside CI. signoff-frozen and signoff-eco run one variant alone.

SIGNOFF_CONFIGS := pgen_part pgen_part_eco pgen_top pgen_top_eco pgen_top_fix
SIGNOFF_CHECKS  := scan-sim-pgen_part scan-sim-pgen_top scan-sim-eco-pgen_part scan-sim-eco-pgen_top \
                   scan-sim-fix-pgen_top xcheck flat-timing flat-timing-eco flat-timing-fix check-floorplan \
                   equiv-pgen_part equiv-pgen_top equiv-eco-pgen_part equiv-eco-pgen_top equiv-fix-pgen_top \
                   equiv-fix-bad

.PHONY: signoff signoff-runs signoff-frozen signoff-eco signoff-checks $(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(SIGNOFF_CHECKS)

signoff:
	$(MAKE) clean eco-clean
	$(MAKE) final THREADS=$(THREADS)
	$(MAKE) eco-final THREADS=$(THREADS)
	$(MAKE) fix-final THREADS=$(THREADS)
	$(MAKE) -j 3 signoff-runs THREADS=$(THREADS)
	$(MAKE) -k signoff-checks THREADS=$(THREADS)
	$(MAKE) handoff HANDOFF_VARIANTS="frozen eco fix" THREADS=$(THREADS)

# The frozen, ECO and fix chains side by side
signoff-runs: signoff-pgen_top signoff-pgen_top_eco signoff-pgen_top_fix

signoff-frozen:
	$(MAKE) clean eco-clean
	$(MAKE) final THREADS=$(THREADS)
	$(MAKE) signoff-pgen_top THREADS=$(THREADS)

signoff-eco:
	$(MAKE) eco-final THREADS=$(THREADS)
	$(MAKE) signoff-pgen_top_eco THREADS=$(THREADS)

$(addprefix signoff-,$(SIGNOFF_CONFIGS)):
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(@:signoff-%=%).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF) ' $(BUILD)/signoff-$(@:signoff-%=%).log; exit $$status

signoff-pgen_top: signoff-pgen_part
signoff-pgen_top_eco: signoff-pgen_part_eco
signoff-pgen_top_fix: signoff-pgen_part_eco

# Release bars on what ships, after make signoff: the partition with the ECO
# and the top with the ECO and the fix. Nothing may be open, and the extra
# bench runs count for neither coverage nor mutants.
RELEASE_CONFIGS := pgen_part_eco pgen_top_fix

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

$(filter scan-sim-eco-%,$(SIGNOFF_CHECKS)): scan-sim-eco-%:
	$(MAKE) scan-sim LEVEL=$* SCAN_BUILD=$(BUILD)/eco SCAN_NAME=scan-sim-eco-$* \
	    SCAN_NETLIST=$(BUILD)/eco/$*/final.v SCAN_PART_NETLIST=$(BUILD)/eco/pgen_part/final.v

$(filter equiv-pgen_%,$(SIGNOFF_CHECKS)): equiv-%:
	$(MAKE) equiv LEVEL=$* THREADS=$(THREADS)

$(filter equiv-eco-%,$(SIGNOFF_CHECKS)): equiv-eco-%:
	$(MAKE) equiv-eco LEVEL=$* THREADS=$(THREADS)

scan-sim-fix-pgen_top:
	$(MAKE) scan-sim LEVEL=pgen_top SCAN_BUILD=$(BUILD)/eco SCAN_NAME=scan-sim-fix-pgen_top \
	    SCAN_NETLIST=$(BUILD)/fix/pgen_top/final.v SCAN_PART_NETLIST=$(BUILD)/eco/pgen_part/final.v

equiv-fix-pgen_top:
	$(MAKE) equiv-eco LEVEL=pgen_top EQUIV_VARIANT=fix THREADS=$(THREADS)

# The fix's RTL must reject the ECO's netlist, which lacks the refusal
equiv-fix-bad:
	$(MAKE) equiv-eco-bad LEVEL=pgen_top EQUIV_VARIANT=fix EQUIV_BAD_NETLIST=$(BUILD)/eco/pgen_top/final.v THREADS=$(THREADS)

# Flat timing of the fixed top with the ECO's partition
flat-timing-fix:
	$(MAKE) flat-timing FLAT_NAME=flat-timing-fix FLAT_TOP_NETLIST=$(BUILD)/fix/pgen_top/final.v \
	    FLAT_PART_NETLIST=$(BUILD)/eco/pgen_part/final.v FLAT_TOP_SPEF=$(BUILD)/fix/pgen_top/final_CORNER.spef \
	    FLAT_PART_SPEF=$(BUILD)/eco/pgen_part/final_CORNER.spef

# Flat timing of the ECO's routed levels
flat-timing-eco:
	$(MAKE) flat-timing FLAT_NAME=flat-timing-eco FLAT_TOP_NETLIST=$(BUILD)/eco/pgen_top/final.v \
	    FLAT_PART_NETLIST=$(BUILD)/eco/pgen_part/final.v FLAT_TOP_SPEF=$(BUILD)/eco/pgen_top/final_CORNER.spef \
	    FLAT_PART_SPEF=$(BUILD)/eco/pgen_part/final_CORNER.spef
