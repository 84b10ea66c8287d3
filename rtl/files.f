// ----------------------------------------------------------------------------
// files.f : source files of the whole design, package first
// ----------------------------------------------------------------------------

// Package and common wrappers
rtl/common/pgen_pkg.sv
rtl/common/pgen_sram_256x64.sv
rtl/common/pgen_sram_256x32.sv
rtl/common/pgen_sram_512x64.sv
rtl/common/pgen_cg.sv
rtl/common/pgen_sync.sv
rtl/common/pgen_rst_sync.sv
rtl/common/pgen_march.sv

// Partition
rtl/part/pgen_vbank.sv
rtl/part/pgen_vfifo.sv
rtl/part/pgen_pack.sv
rtl/part/pgen_expand.sv
rtl/part/pgen_edelay.sv
rtl/part/pgen_cmp.sv
rtl/part/pgen_plslave.sv
rtl/part/pgen_pbist.sv
rtl/part/pgen_part.sv

// Top
rtl/top/pgen_ahb.sv
rtl/top/pgen_bridge.sv
rtl/top/pgen_loader.sv
rtl/top/pgen_seq.sv
rtl/top/pgen_shadow.sv
rtl/top/pgen_flog.sv
rtl/top/pgen_tbist.sv
rtl/top/pgen_rst.sv
rtl/top/pgen_top.sv
