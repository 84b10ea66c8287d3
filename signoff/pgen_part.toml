# ----------------------------------------------------------------------------
# pgen_part.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------

include  = "signoff/pgen_part.limits.toml"
design   = "designs/pgen_part.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/pgen_part/1_synth.v"
def   = "$build/pgen_part/final.def"
gds   = "$build/pgen_part/final.gds"

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# The expect inversion and mask, and the bridge against a vclk reset of any
# width, beside the twelve runs that the design holds

[[extra_bench]]
top      = "pgen_tb"
files    = ["rtl/common/pgen_sram_256x32.sv",
            "rtl/common/pgen_sram_512x64.sv",
            "rtl/common/pgen_rst_sync.sv",
            "rtl/top/pgen_ahb.sv",
            "rtl/top/pgen_bridge.sv",
            "rtl/top/pgen_loader.sv",
            "rtl/top/pgen_seq.sv",
            "rtl/top/pgen_shadow.sv",
            "rtl/top/pgen_flog.sv",
            "rtl/top/pgen_tbist.sv",
            "rtl/top/pgen_rst.sv",
            "rtl/top/pgen_top.sv",
            "tb/pgen_tb_pkg.sv",
            "tb/pgen_tb.sv"]
plusargs = ["+test=eco_invert_each",
            "+test=eco_mask_each",
            "+test=eco_masked",
            "+test=eco_invert",
            "+test=eco_return",
            "+test=eco_access",
            "+test=eco_resets"]

[[extra_bench]]
top      = "pgen_tb"
files    = ["rtl/common/pgen_sram_256x32.sv",
            "rtl/common/pgen_sram_512x64.sv",
            "rtl/common/pgen_rst_sync.sv",
            "rtl/top/pgen_ahb.sv",
            "rtl/top/pgen_bridge.sv",
            "rtl/top/pgen_loader.sv",
            "rtl/top/pgen_seq.sv",
            "rtl/top/pgen_shadow.sv",
            "rtl/top/pgen_flog.sv",
            "rtl/top/pgen_tbist.sv",
            "rtl/top/pgen_rst.sv",
            "rtl/top/pgen_top.sv",
            "tb/pgen_tb_pkg.sv",
            "tb/pgen_tb.sv"]
plusargs = ["+test=fix_pulse_read",
            "+test=fix_pulse_write",
            "+test=fix_pulse_width",
            "+test=fix_pulse_after",
            "+test=fix_vreset",
            "+test=fix_hreset"]

# The match-wait behind a backlog, the bridge's acknowledge after a short
# vclk reset, MBIST entry against a running pattern and the fail log, a
# change of the expect delay, MBIST exit, and vector accesses against MBIST
# entry

[[extra_bench]]
top      = "pgen_tb"
files    = ["rtl/common/pgen_sram_256x32.sv",
            "rtl/common/pgen_sram_512x64.sv",
            "rtl/common/pgen_rst_sync.sv",
            "rtl/top/pgen_ahb.sv",
            "rtl/top/pgen_bridge.sv",
            "rtl/top/pgen_loader.sv",
            "rtl/top/pgen_seq.sv",
            "rtl/top/pgen_shadow.sv",
            "rtl/top/pgen_flog.sv",
            "rtl/top/pgen_tbist.sv",
            "rtl/top/pgen_rst.sv",
            "rtl/top/pgen_top.sv",
            "tb/pgen_tb_pkg.sv",
            "tb/pgen_tb.sv"]
plusargs = ["+test=wait_backlog",
            "+test=bridge_stale_read",
            "+test=bridge_stale_write",
            "+test=mbist_flog",
            "+test=mbist_start",
            "+test=delay_change",
            "+test=mbist_exit",
            "+test=mbist_access"]

# The partition alone across MBIST entry and exit, where its own mbist_done
# and the bank reads next to A_BIST_EN are seen at its pins, and its
# pattern-load requests against MBIST entry

[[extra_bench]]
top      = "pgen_part_tb"
files    = ["tb/pgen_part_tb.sv"]
plusargs = ["+test=part_mbist",
            "+test=part_load"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]
vars = { VCLK_PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]
vars = { VCLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pgen_part/pgen_part.sdc"]
vars = { VCLK_PERIOD = "8.0" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's paths in the constraints of the partition; the
# first entry that matches a port binds.

[[timing.port]]
name      = "vclk"
modes     = ["func", "mbist", "shift"]
driver    = "sg13g2_buf_8"

# South edge: the die's 3.2 and 3.6 ns, each with 0.5 ns for the top's port
# buffer in the south strip and its wires
[[timing.port]]
name      = "fmt_*"
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 3.7]
load_ff   = 20

[[timing.port]]
name      = "cmp_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 4.1]
driver    = "sg13g2_buf_2"

# The top's retiming registers just north of the partition: 0.5 ns clock to
# output, 0.25 ns route, 0.3 ns register spread, 0.45 ns for unseen routes,
# and the 1.334 ns between the grades' periods
[[timing.port]]
name      = "seq_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 2.8]
driver    = "sg13g2_buf_2"

# The loader's registers one stage away: 0.5 ns clock to output, up to
# 3.4 mm of route at 0.7 ns/mm, 0.3 ns register spread, 0.8 ns for unseen routes
[[timing.port]]
name      = ["pl_valid", "pl_write", "pl_addr", "pl_wdata"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_2"

# Captured by the loader's registers, the same route the other way
[[timing.port]]
name      = ["pl_ack", "pl_rdata"]
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 4.0]
load_ff   = 20

# The last register of the reset chain just north of the partition: 0.5 ns
# clock to output, 0.45 ns bypass mux, 0.25 ns route, 0.3 ns register spread,
# and the 1.334 ns between the grades' periods
[[timing.port]]
name      = "vrst_n"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 2.8]
driver    = "sg13g2_buf_2"

# Captured by the top's retiming registers just north of the partition:
# 0.25 ns route, 0.2 ns setup, 0.3 ns spread, 1 ns for unseen routes
[[timing.port]]
name      = ["fail_mask", "fail_match"]
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 2.0]
load_ff   = 20

# Chain heads and tails at the top, by the die's scan ports (the top
# repairs the hold of scan_in, whose earliest arrival is 0.25 ns): up to 1.1 mm
# and 0.39 mm of route, 0.5 ns for unseen routes, and the 1.334 ns between
# the grades' periods
[[timing.port]]
name      = "scan_in"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.25, 3.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out"
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 2.8]
load_ff   = 20

# BIST and test pins: as at the top
[[timing.port]]
name      = "*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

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
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# The top's SRAMs, which the bench simulates around the partition
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
model = ["tb/models/pgen_tb_sram.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the top muxes the partition's reset for test mode, and the pin is kept so that the block has the top's full test interface"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"
