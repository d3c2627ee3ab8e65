// Expansion partition

module tce_part (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   part_id,

  // Reorder-buffer write
  input  logic         ret_valid,
  input  logic [6:0]   ret_tag,
  input  logic [127:0] ret_data,

  // Release and context
  input  logic         rel_valid,
  input  logic [6:0]   rel_tag,
  input  logic         rel_err,
  input  logic [29:0]  rel_ctx,

  // Shared-memory port
  input  logic         smem_ready,
  output logic [7:0]   smem_valid,
  output logic [1:0]   smem_group,
  output logic [79:0]  smem_row,
  output logic [255:0] smem_data,
  output logic [31:0]  smem_strb,

  // Commit reports and credit return
  output logic         cmt_valid,
  output logic [3:0]   cmt_bar,
  output logic [5:0]   cmt_bytes,
  output logic         cmt_err,
  output logic         crd_valid,

  // Memory test
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Read stage
  logic         read_valid;
  logic         read_err;
  logic [29:0]  read_ctx;
  logic [127:0] read_data;

  // Metadata stage
  logic         meta_valid;
  logic         meta_err;
  logic         meta_fmt;
  logic         meta_wide;
  logic         meta_kind;
  logic [1:0]   meta_swz;
  logic [9:0]   meta_row;
  logic         meta_half;
  logic [3:0]   meta_bar;
  logic [5:0]   meta_last;
  logic [127:0] meta_data;
  logic [31:0]  meta_index;

  // Expansion stage
  logic         dense_valid;
  logic         dense_err;
  logic         dense_wide;
  logic         dense_kind;
  logic [1:0]   dense_swz;
  logic [9:0]   dense_row;
  logic         dense_half;
  logic [3:0]   dense_bar;
  logic [5:0]   dense_last;
  logic [255:0] dense_data;

  // Swizzle stage
  logic         placed_valid;
  logic [255:0] placed_data;
  logic [1:0]   placed_group;
  logic [9:0]   placed_row;
  logic         placed_slot;
  logic [5:0]   placed_bytes;
  logic         placed_err;
  logic [3:0]   placed_bar;

  // Memory test access
  logic         test_en;
  logic [6:0]   test_addr;
  logic         test_data;
  logic         rob_test_wr_en;
  logic         rob_test_rd_en;
  logic         stage_test_wr_en;
  logic         stage_test_rd_en;
  logic [127:0] rob_test_rd_data;
  logic [255:0] stage_test_rd_data;

  tce_rob_slice u_rob (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .rel_err      (rel_err),
    .rel_ctx      (rel_ctx),
    .out_valid    (read_valid),
    .out_err      (read_err),
    .out_ctx      (read_ctx),
    .out_data     (read_data),
    .test_en      (test_en),
    .test_wr_en   (rob_test_wr_en),
    .test_rd_en   (rob_test_rd_en),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .test_rd_data (rob_test_rd_data)
  );

  tce_meta u_meta (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_err    (read_err),
    .in_ctx    (read_ctx),
    .in_data   (read_data),
    .out_valid (meta_valid),
    .out_err   (meta_err),
    .out_fmt   (meta_fmt),
    .out_wide  (meta_wide),
    .out_kind  (meta_kind),
    .out_swz   (meta_swz),
    .out_row   (meta_row),
    .out_half  (meta_half),
    .out_bar   (meta_bar),
    .out_last  (meta_last),
    .out_data  (meta_data),
    .out_index (meta_index)
  );

  tce_expand u_expand (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (meta_valid),
    .in_err    (meta_err),
    .in_fmt    (meta_fmt),
    .in_wide   (meta_wide),
    .in_kind   (meta_kind),
    .in_swz    (meta_swz),
    .in_row    (meta_row),
    .in_half   (meta_half),
    .in_bar    (meta_bar),
    .in_last   (meta_last),
    .in_data   (meta_data),
    .in_index  (meta_index),
    .out_valid (dense_valid),
    .out_err   (dense_err),
    .out_wide  (dense_wide),
    .out_kind  (dense_kind),
    .out_swz   (dense_swz),
    .out_row   (dense_row),
    .out_half  (dense_half),
    .out_bar   (dense_bar),
    .out_last  (dense_last),
    .out_data  (dense_data)
  );

  tce_swz u_swz (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .part_id   (part_id),
    .in_valid  (dense_valid),
    .in_err    (dense_err),
    .in_wide   (dense_wide),
    .in_kind   (dense_kind),
    .in_swz    (dense_swz),
    .in_row    (dense_row),
    .in_half   (dense_half),
    .in_bar    (dense_bar),
    .in_last   (dense_last),
    .in_data   (dense_data),
    .out_valid (placed_valid),
    .out_data  (placed_data),
    .out_group (placed_group),
    .out_row   (placed_row),
    .out_slot  (placed_slot),
    .out_bytes (placed_bytes),
    .out_err   (placed_err),
    .out_bar   (placed_bar)
  );

  tce_stage u_stage (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (placed_valid),
    .in_data      (placed_data),
    .in_group     (placed_group),
    .in_row       (placed_row),
    .in_slot      (placed_slot),
    .in_bytes     (placed_bytes),
    .in_err       (placed_err),
    .in_bar       (placed_bar),
    .smem_ready   (smem_ready),
    .smem_valid   (smem_valid),
    .smem_group   (smem_group),
    .smem_row     (smem_row),
    .smem_data    (smem_data),
    .smem_strb    (smem_strb),
    .cmt_valid    (cmt_valid),
    .cmt_bar      (cmt_bar),
    .cmt_bytes    (cmt_bytes),
    .cmt_err      (cmt_err),
    .crd_valid    (crd_valid),
    .test_en      (test_en),
    .test_wr_en   (stage_test_wr_en),
    .test_rd_en   (stage_test_rd_en),
    .test_addr    (test_addr[5:0]),
    .test_data    (test_data),
    .test_rd_data (stage_test_rd_data)
  );

  tce_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .done          (bist_done),
    .fail          (bist_fail),
    .test_en       (test_en),
    .test_addr     (test_addr),
    .test_data     (test_data),
    .rob_wr_en     (rob_test_wr_en),
    .rob_rd_en     (rob_test_rd_en),
    .stage_wr_en   (stage_test_wr_en),
    .stage_rd_en   (stage_test_rd_en),
    .rob_rd_data   (rob_test_rd_data),
    .stage_rd_data (stage_test_rd_data)
  );

  // Leave the chains to scan insertion
  assign scan_out = 6'd0;

  // Check that the test runs only on an idle partition
  // The check starts once a reset has cleared the registers, as in the
  // staging buffer.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && reset_seen && test_en) begin
      assert (!ret_valid && !rel_valid && !read_valid && !placed_valid);
    end
  end
`endif

endmodule
