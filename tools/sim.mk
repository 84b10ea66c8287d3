# -----------------------------------------------------------------------------
# sim.mk : simulator commands of the project's own checks
# -----------------------------------------------------------------------------

SIM            := poppy
SIM_VERSION    := $(shell $(SIM) --version 2>/dev/null | head -1)

# RTL in four states
SIM_RTL_RUN     = $(SIM) sim --threads $(THREADS) --seed 1

# Netlists start from X, with the kit's cell models and no specify blocks.
# The SRAMs run on the kit's models here: the project's own models stop on an
# access next to a change of A_BIST_EN, which random shift data causes.
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_GATES_RUN   = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify \
                  $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_models     = $(foreach macro,$(1),$(SRAM_MODEL_DIR)/$(macro).v)
