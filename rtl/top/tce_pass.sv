// Passing bus stages

module tce_pass (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;

  // Register the bus twice
  // These stages belong to the texture block's pipeline, so they take no reset
  // and keep flowing through every reset of the engine.
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
