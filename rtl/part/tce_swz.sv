// Swizzle and chunk placement

module tce_swz (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   part_id,

  // Expanded or packed sector
  input  logic         in_valid,
  input  logic         in_err,
  input  logic         in_wide,
  input  logic         in_kind,
  input  logic [1:0]   in_swz,
  input  logic [9:0]   in_row,
  input  logic         in_half,
  input  logic [3:0]   in_bar,
  input  logic [5:0]   in_last,
  input  logic [255:0] in_data,

  // Beat for the staging buffer
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [1:0]   out_group,
  output logic [9:0]   out_row,
  output logic         out_slot,
  output logic [5:0]   out_bytes,
  output logic         out_err,
  output logic [3:0]   out_bar
);

  logic [2:0] mask;
  logic [2:0] chunk;
  logic [2:0] placed;
  logic [4:0] packed_bytes;
  logic [5:0] bytes;
  logic       data_clk;

  // Build the chunk mask: 0, 1, 3 or 7 for values, always 7 for metadata
  assign mask = in_kind ? 3'd7 : {in_swz == 2'd3, in_swz[1], in_swz != 2'd0};

  // Place the chunk by row
  // An expanded sector takes chunks 2q and 2q+1, whose low one moves to the
  // upper half of the group when the row flips bit 0 of the chunk.
  assign chunk  = in_wide ? {part_id, 1'b0} : {in_half, part_id};
  assign placed = chunk ^ (in_row[2:0] & mask);

  // Count the quarter's share of a short dense sector
  always_comb begin
    if (in_last[5:4] > part_id) begin
      packed_bytes = 5'd16;
    end else if (in_last[5:4] == part_id) begin
      packed_bytes = {1'b0, in_last[3:0]} + 5'd1;
    end else begin
      packed_bytes = 5'd0;
    end
  end

  assign bytes = in_wide ? 6'd32 : {1'b0, packed_bytes};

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
    out_data  <= placed[0] ? {in_data[127:0], in_data[255:128]} : in_data;
    out_group <= placed[2:1];
    out_row   <= in_row;
    out_slot  <= placed[0];
    out_bytes <= bytes;
    out_err   <= in_err;
    out_bar   <= in_bar;
  end

endmodule
