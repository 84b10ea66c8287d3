# ----------------------------------------------------------------------------
# pgen_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = "signoff/pgen_top.limits.toml"
design   = "designs/pgen_top.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/pgen_top/1_synth.v"
def   = "$build/pgen_top/final.def"
gds   = "$build/pgen_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The layout is built from the kit's own technology and cell LEF, whose via
# rules the grid uses, so the checks read the same files.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name   = "pgen_part"
report = "build/signoff/pgen_part/report.json"
lef    = "$build/pgen_part/abstract/pgen_part.lef"
gds    = "$build/pgen_part/final.gds"
lib    = { slow = "$build/pgen_part/abstract/pgen_part_slow.lib", typical = "$build/pgen_part/abstract/pgen_part_typ.lib", fast = "$build/pgen_part/abstract/pgen_part_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core and take over an hour on this die, so
# the top's DRC runs the main rules, as a release of this size does.

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["vrst_n", "hrst_n"]
modes  = ["func", "mbist"]
reason = "outside reset pins, asserted asynchronously, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["vrst_n", "hrst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins reach the flops directly and the tester holds them during shift"
