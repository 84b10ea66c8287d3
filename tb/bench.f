tb/models/pgen_tb_sram.sv
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/sg13g2_slgcp_1.sv
tb/pgen_tb_pkg.sv
tb/pgen_tb.sv
