// Reorder-buffer slice

module tce_rob_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Return write
  input  logic         ret_valid,
  input  logic [6:0]   ret_tag,
  input  logic [127:0] ret_data,

  // Release read
  input  logic         rel_valid,
  input  logic [6:0]   rel_tag,
  input  logic         rel_err,
  input  logic [29:0]  rel_ctx,

  // Read data and context, two edges after the release
  output logic         out_valid,
  output logic         out_err,
  output logic [29:0]  out_ctx,
  output logic [127:0] out_data,

  // Memory test access
  input  logic         test_en,
  input  logic         test_wr_en,
  input  logic         test_rd_en,
  input  logic [6:0]   test_addr,
  input  logic         test_data,
  output logic [127:0] test_rd_data
);

  logic         ram_wr_en;
  logic [6:0]   ram_wr_addr;
  logic [127:0] ram_wr_data;
  logic         ram_rd_en;
  logic [6:0]   ram_rd_addr;
  logic [127:0] ram_rd_data;

  logic         read_valid;
  logic         read_err;
  logic [29:0]  read_ctx;
  logic         data_clk;

  // Select the memory test on the macro pins
  // The return and release inputs come late from the top, so one gate is the
  // only logic between them and the macros. The top sends neither while the
  // test runs, so the enables need only an OR.
  assign ram_wr_en   = ret_valid || test_wr_en;
  assign ram_wr_addr = test_en ? test_addr : ret_tag;
  assign ram_wr_data = test_en ? {128{test_data}} : ret_data;
  assign ram_rd_en   = rel_valid || test_rd_en;
  assign ram_rd_addr = test_en ? test_addr : rel_tag;

  // Store bytes 0 to 7 and 8 to 15 of the quarter side by side
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    tce_ram_128x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (ram_wr_en),
      .wr_addr (ram_wr_addr),
      .wr_data (ram_wr_data[64*lane +: 64]),
      .rd_en   (ram_rd_en),
      .rd_addr (ram_rd_addr),
      .rd_data (ram_rd_data[64*lane +: 64])
    );
  end

  assign test_rd_data = ram_rd_data;

  // Hold the context beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      read_valid <= rel_valid;
      out_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_err <= rel_err;
    read_ctx <= rel_ctx;
  end

  // Clock the output register only in cycles that bring a read
  tce_clkgate u_data_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_err  <= read_err;
    out_ctx  <= read_ctx;
    out_data <= ram_rd_data;
  end

endmodule
