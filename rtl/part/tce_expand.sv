// 2:4 expansion

module tce_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sector and its indices
  input  logic         in_valid,
  input  logic         in_err,
  input  logic         in_fmt,
  input  logic         in_wide,
  input  logic         in_kind,
  input  logic [1:0]   in_swz,
  input  logic [9:0]   in_row,
  input  logic         in_half,
  input  logic [3:0]   in_bar,
  input  logic [5:0]   in_last,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_index,

  // Dense 32 bytes, or the packed quarter twice
  output logic         out_valid,
  output logic         out_err,
  output logic         out_wide,
  output logic         out_kind,
  output logic [1:0]   out_swz,
  output logic [9:0]   out_row,
  output logic         out_half,
  output logic [3:0]   out_bar,
  output logic [5:0]   out_last,
  output logic [255:0] out_data
);

  logic [255:0] fp8_dense;
  logic [255:0] bf16_dense;
  logic [255:0] result;
  logic         data_clk;

  // Expand eight FP8 groups
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int place = 0; place < 4; place++) begin
        if (in_index[4*group+2 +: 2] == place[1:0]) begin
          fp8_dense[8*(4*group+place) +: 8] = in_data[16*group+8 +: 8];
        end else if (in_index[4*group +: 2] == place[1:0]) begin
          fp8_dense[8*(4*group+place) +: 8] = in_data[16*group +: 8];
        end else begin
          fp8_dense[8*(4*group+place) +: 8] = 8'h00;
        end
      end
    end
  end

  // Expand four BF16 groups
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int place = 0; place < 4; place++) begin
        if (in_index[4*group+2 +: 2] == place[1:0]) begin
          bf16_dense[16*(4*group+place) +: 16] = in_data[32*group+16 +: 16];
        end else if (in_index[4*group +: 2] == place[1:0]) begin
          bf16_dense[16*(4*group+place) +: 16] = in_data[32*group +: 16];
        end else begin
          bf16_dense[16*(4*group+place) +: 16] = 16'h0000;
        end
      end
    end
  end

  // Repeat a packed quarter in both chunks, so the swizzle only swaps halves
  always_comb begin
    if (!in_wide) begin
      result = {in_data, in_data};
    end else if (in_fmt) begin
      result = bf16_dense;
    end else begin
      result = fp8_dense;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Clock the output registers only in cycles that bring a sector
  tce_clkgate u_data_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_err  <= in_err;
    out_wide <= in_wide;
    out_kind <= in_kind;
    out_swz  <= in_swz;
    out_row  <= in_row;
    out_half <= in_half;
    out_bar  <= in_bar;
    out_last <= in_last;
    out_data <= result;
  end

endmodule
