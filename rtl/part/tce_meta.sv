// Metadata buffer and index select

module tce_meta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sector read from the reorder buffer
  input  logic         in_valid,
  input  logic         in_err,
  input  logic [29:0]  in_ctx,
  input  logic [127:0] in_data,

  // Sector with the indices of its groups
  output logic         out_valid,
  output logic         out_err,
  output logic         out_fmt,
  output logic         out_wide,
  output logic         out_kind,
  output logic [1:0]   out_swz,
  output logic [9:0]   out_row,
  output logic         out_half,
  output logic [3:0]   out_bar,
  output logic [5:0]   out_last,
  output logic [127:0] out_data,
  output logic [31:0]  out_index
);

  logic         kind;
  logic         fmt;
  logic [1:0]   mode;
  logic [2:0]   slot;
  logic         load;
  logic         buffer_clk;
  logic [127:0] buffer;
  logic [15:0]  index_low;
  logic [15:0]  index_high;
  logic         data_clk;

  // Split the release context
  assign kind = in_ctx[0];
  assign fmt  = in_ctx[1];
  assign mode = in_ctx[3:2];
  assign slot = in_ctx[19:17];

  // Keep the quarter of each metadata sector of an expanded tile
  // An error sector is not kept, so the value sectors that it covers see the
  // indices of the previous metadata sector rather than unread data.
  assign load = in_valid && kind && (mode == 2'd1) && !in_err;

  tce_clkgate u_buffer_gate (
    .clk     (clk),
    .en      (load || !rst_n),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= in_data;
    end
  end

  // Select the index field of the value sector's slot
  // BF16 uses only the low 16 bits of the index.
  assign index_low  = fmt ? buffer[16*slot +: 16] : buffer[32*slot[1:0] +: 16];
  assign index_high = buffer[32*slot[1:0] + 16 +: 16];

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
    out_err   <= in_err;
    out_fmt   <= fmt;
    out_wide  <= (mode == 2'd1) && !kind;
    out_kind  <= kind;
    out_swz   <= in_ctx[5:4];
    out_row   <= in_ctx[15:6];
    out_half  <= in_ctx[16];
    out_bar   <= in_ctx[23:20];
    out_last  <= in_ctx[29:24];
    out_data  <= in_data;
    out_index <= {index_high, index_low};
  end

endmodule
