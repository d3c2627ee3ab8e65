// Register file macro model, 64 x 64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  int          macro_index;

  // Take a number for fault injection
  initial begin
    macro_index = fakeregfile_fault_pkg::register_macro();
  end

  // Write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the cycle of a write to the same word returns the old word,
  // and the output holds while no read is enabled. A stuck bit reads as its
  // stuck value whatever was written.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (macro_index == fakeregfile_fault_pkg::stuck_macro &&
          int'(raddr_in) == fakeregfile_fault_pkg::stuck_word) begin
        rdata_out[fakeregfile_fault_pkg::stuck_bit] <= fakeregfile_fault_pkg::stuck_value;
      end
    end
  end

endmodule
