{
 "top": "pgen_top",
 "files": [
  "build/fix/src/rtl/common/pgen_pkg.sv",
  "build/fix/src/rtl/common/pgen_sram_256x64.sv",
  "build/fix/src/rtl/common/pgen_sram_256x32.sv",
  "build/fix/src/rtl/common/pgen_sram_512x64.sv",
  "build/fix/src/rtl/common/pgen_cg.sv",
  "build/fix/src/rtl/common/pgen_sync.sv",
  "build/fix/src/rtl/common/pgen_rst_sync.sv",
  "build/fix/src/rtl/common/pgen_march.sv",
  "build/fix/src/rtl/part/pgen_vbank.sv",
  "build/fix/src/rtl/part/pgen_vfifo.sv",
  "build/fix/src/rtl/part/pgen_pack.sv",
  "build/fix/src/rtl/part/pgen_expand.sv",
  "build/fix/src/rtl/part/pgen_edelay.sv",
  "build/fix/src/rtl/part/pgen_cmp.sv",
  "build/fix/src/rtl/part/pgen_plslave.sv",
  "build/fix/src/rtl/part/pgen_pbist.sv",
  "build/fix/src/rtl/part/pgen_part.sv",
  "build/fix/src/rtl/top/pgen_ahb.sv",
  "build/fix/src/rtl/top/pgen_bridge.sv",
  "build/fix/src/rtl/top/pgen_loader.sv",
  "build/fix/src/rtl/top/pgen_seq.sv",
  "build/fix/src/rtl/top/pgen_shadow.sv",
  "build/fix/src/rtl/top/pgen_flog.sv",
  "build/fix/src/rtl/top/pgen_tbist.sv",
  "build/fix/src/rtl/top/pgen_rst.sv",
  "build/fix/src/rtl/top/pgen_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "vclk",
   "period_ns": 8,
   "target_ns": 8
  },
  {
   "port": "hclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "vrst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hrst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pgen_tb",
  "files": [
   "build/fix/src/tb/pgen_tb_pkg.sv",
   "build/fix/src/tb/pgen_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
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
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "pgen_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pgen_top/pgen_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
