# ----------------------------------------------------------------------------
# bench.mk : testbench runs in Verilator and the simulator
# ----------------------------------------------------------------------------

# make -f tools/bench.mk bench-verilator BENCH_TEST=match
# make -f tools/bench.mk bench-poppy BENCH_TEST=mbist_fault BENCH_ARGS='+sram_fault=u_part2*u_vram_o1:19:37:1'
# make -f tools/bench.mk bench-poppy BENCH_TEST=mbist_fault BENCH_ARGS='+sram_coupling=u_part0*u_vram_e1:20:200:5'

BENCH_TEST     ?= workload
BENCH_ARGS     ?=
BENCH_PERIOD   ?= 8
BENCH_THREADS  ?= 4
BENCH_FILES    := -f rtl/files.f -f tb/bench.f
BENCH_DIR      ?= build/bench
BENCH_FAULT    := +sram_fault=u_part2*u_vram_o1:19:37:1
BENCH_COUPLING := +sram_coupling=u_part0*u_vram_e1:20:200:5
BENCH_RUNS     := workload short match flow flog random vreset hreset loadback mbist mbist_fault mbist_coupling \
                  eco_invert_each eco_mask_each eco_masked eco_invert eco_return eco_access eco_resets \
                  fix_pulse_read fix_pulse_write fix_pulse_width fix_pulse_after fix_vreset fix_hreset \
                  wait_backlog bridge_stale_read bridge_stale_write mbist_flog mbist_start delay_change mbist_exit \
                  mbist_access mbist_access_full

.PHONY: bench-build bench-verilator bench-poppy bench-all

# Verilator, as the sign-off runs it
bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pgen_tb $(BENCH_FILES) -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/verilator.log 2>&1

bench-verilator: bench-build
	$(BENCH_DIR)/verilator/Vpgen_tb +test=$(BENCH_TEST) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# Four-state run
bench-poppy:
	mkdir -p $(BENCH_DIR)
	poppy sim $(BENCH_FILES) --top pgen_tb --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy \
	  +test=$(BENCH_TEST) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# Every run; fails when any run's verdict is not BENCH PASS
bench-all: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$$run; extra=; \
	  [ $$run = mbist_fault ] && extra='$(BENCH_FAULT)'; \
	  [ $$run = mbist_coupling ] && test=mbist_fault && extra='$(BENCH_COUPLING)'; \
	  $(BENCH_DIR)/verilator/Vpgen_tb +test=$$test $$extra +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "$$run: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
