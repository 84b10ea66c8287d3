{
 "top": "pgen_part",
 "files": [
  "rtl/common/pgen_pkg.sv",
  "rtl/common/pgen_sram_256x64.sv",
  "rtl/common/pgen_cg.sv",
  "rtl/common/pgen_sync.sv",
  "rtl/common/pgen_march.sv",
  "rtl/part/pgen_vbank.sv",
  "rtl/part/pgen_vfifo.sv",
  "rtl/part/pgen_pack.sv",
  "rtl/part/pgen_expand.sv",
  "rtl/part/pgen_edelay.sv",
  "rtl/part/pgen_cmp.sv",
  "rtl/part/pgen_plslave.sv",
  "rtl/part/pgen_pbist.sv",
  "rtl/part/pgen_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "vclk",
   "period_ns": 6.666,
   "target_ns": 6.666
  }
 ],
 "reset": {
  "port": "vrst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pgen_tb",
  "files": [
   "rtl/common/pgen_sram_256x32.sv",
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
   "tb/pgen_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=short",
   "+test=match",
   "+test=flow",
   "+test=flog",
   "+test=random",
   "+test=vreset",
   "+test=hreset",
   "+test=loadback",
   "+test=mbist",
   "+test=mbist_fault +sram_fault=u_part2*u_vram_o1:19:37:1",
   "+test=mbist_fault +sram_coupling=u_part0*u_vram_e1:20:200:5"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/pgen_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pgen_part/pgen_part.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
