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
# Further bench runs
# ----------------------------------------------------------------------------
# The expect inversion and mask, and the bridge against a vclk reset of any
# width, beside the twelve runs that the design holds

[[extra_bench]]
top      = "pgen_tb"
files    = ["tb/pgen_tb_pkg.sv",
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
files    = ["tb/pgen_tb_pkg.sv",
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
files    = ["tb/pgen_tb_pkg.sv",
            "tb/pgen_tb.sv"]
plusargs = ["+test=wait_backlog",
            "+test=bridge_stale_read",
            "+test=bridge_stale_write",
            "+test=mbist_flog",
            "+test=mbist_start",
            "+test=delay_change",
            "+test=mbist_exit",
            "+test=mbist_access"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]
vars = { VCLK_PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]
vars = { VCLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pgen_top/pgen_top.sdc"]
vars = { VCLK_PERIOD = "8.0" }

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
# The kit's extra rules run on one core and take over an hour on this die.
# Both grades judge the same GDS, and pgen_top_300 runs the whole deck on
# it, so this run takes the main rules.

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a slave tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY) by bit 1 alone and answers both kinds of none with a zero-wait OKAY"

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

# Bridge handshake and status levels, each into a pgen_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack", "u_bridge.request", "u_loader.status_error", "u_loader.status_mbist_done", "u_loader.stopped"]
reason = "four-phase request and acknowledge levels, held until answered, and vclk status levels read by the interrupt logic"

# Reset state of each half, as a level into the other half's synchronizer
[[crossing]]
scheme = "reset"
from   = ["u_bridge.host_alive", "u_rst.part_stage2[0]"]
reason = "the other domain's reset state, synchronized and taken as a synchronous abort"

# Bridge payload, loaded only from an idle handshake and held until the acknowledge
[[crossing]]
scheme   = "qualified"
from     = ["u_bridge.payload_write", "u_bridge.payload_addr", "u_bridge.payload_wdata"]
to       = ["u_loader.write", "u_loader.word_addr", "u_loader.wdata"]
gated_by = ["u_bridge.u_request_sync.sync_stage2"]
reason   = "held request data, captured when the synchronized request is seen"

# Response, held by the vclk half until the request falls; it also opens
# the read data's clock gate
[[crossing]]
scheme   = "qualified"
from     = ["u_loader.access_rdata", "u_loader.access_error", "u_bridge.aborted"]
to       = ["u_ahb.rdata", "u_ahb.phase", "u_ahb.readyout", "u_ahb.resp", "u_ahb.u_rdata_gate.u_cell.GATE"]
gated_by = ["u_bridge.u_ack_sync.sync_stage2"]
reason   = "held response data, taken when the synchronized acknowledge is seen"
