# -----------------------------------------------------------------------------
# power_sim.mk : simulator command of the power table's register loads
# -----------------------------------------------------------------------------
# +vcd_arrays puts unpacked arrays, such as the fail log's address stages,
# into the dump.

POWER_SIM         := poppy
POWER_SIM_VERSION := $(shell $(POWER_SIM) --version 2>/dev/null | head -1)
POWER_SIM_THREADS ?= 4
POWER_SIM_TOP     := pgen_power_dump
POWER_SIM_FILES   := -f rtl/files.f -f tb/bench.f tests/power_dump.sv

# $(1) work folder, $(2) vclk period in ns, $(3) VCD
POWER_SIM_RUN = $(POWER_SIM) sim $(POWER_SIM_FILES) --top $(POWER_SIM_TOP) --threads $(POWER_SIM_THREADS) --seed 1 \
                --cache $(1) +vcd_arrays +test=workload +period_ns=$(2) +power_vcd=$(3)
