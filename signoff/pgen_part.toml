# ----------------------------------------------------------------------------
# pgen_part.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------

include  = "signoff/pgen_part.limits.toml"
design   = "designs/pgen_part.json"
patience = 3

[files]
synth = "build/pgen_part/1_synth.v"
def   = "build/pgen_part/final.def"
gds   = "build/pgen_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"
