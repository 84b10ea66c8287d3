// ----------------------------------------------------------------------------
// pgen_rst.sv : reset synchronizers and partition reset stages
// ----------------------------------------------------------------------------

module pgen_rst
  import pgen_pkg::*;
(
  input  logic             vclk,
  input  logic             hclk,
  input  logic             vrst_n,
  input  logic             hrst_n,
  input  logic             test_mode,
  output logic             vrst_sync_n,
  output logic             hrst_sync_n,
  output logic             vclk_ready,
  output logic [PARTS-1:0] part_rst_n
);

  // Domain synchronizers
  pgen_rst_sync u_vclk_sync (
    .clk        (vclk),
    .rst_n      (vrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (vrst_sync_n)
  );

  pgen_rst_sync u_hclk_sync (
    .clk        (hclk),
    .rst_n      (hrst_n),
    .test_mode  (test_mode),
    .rst_sync_n (hrst_sync_n)
  );

  // Partition stages, one chain per partition so that each can sit beside it.
  // part_stage2[p] is the last register of partition p's chain and drives only
  // that partition's vrst_n (through the test-mode bypass below), so the
  // layout places u_rst.part_stage2[p] just north of u_partN and the
  // partition's input budget on vrst_n counts from it. All four chains have
  // the same depth and leave reset at the same edge. part_stage2[0] also
  // gives vclk_ready to the bridge, whose hclk half stands north of u_part0.
  logic [PARTS-1:0] part_stage1;
  logic [PARTS-1:0] part_stage2;

  always_ff @(posedge vclk or negedge vrst_sync_n) begin
    if (!vrst_sync_n) begin
      part_stage1 <= '0;
      part_stage2 <= '0;
    end else begin
      part_stage1 <= '1;
      part_stage2 <= part_stage1;
    end
  end

  assign part_rst_n = test_mode ? {PARTS{vrst_n}} : part_stage2;

  // The bridge treats the vclk side as up once the partitions are. This also
  // stretches a short vclk reset to three vclk cycles, which hclk always sees.
  assign vclk_ready = part_stage2[0];

endmodule
