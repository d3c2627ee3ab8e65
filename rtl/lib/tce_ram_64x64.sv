// 64 x 64 register file wrapper

module tce_ram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in the cycles that use it
  // The macro draws the same energy at every clock edge whatever its enables
  // hold, so an idle port costs as much as a busy one unless its clock stops.
  tce_clkgate #(
    .STRONG (1'b1)
  ) u_read_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  tce_clkgate #(
    .STRONG (1'b1)
  ) u_write_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
