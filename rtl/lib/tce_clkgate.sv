// Clock gate wrapper

module tce_clkgate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Drive a register file's clock pin with the strongest gate
  // A clock pin of a register file loads 25 fF, on which the smallest gate's
  // edge is over 300 ps at SS.
  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end else begin : g_small
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (en),
      .SE   (test_en),
      .GCLK (gclk)
    );
  end

endmodule
