// Clamp to 0

module tce_iso_and (
  input  logic in,
  input  logic iso_n,
  output logic out
);

  AND2x2_ASAP7_75t_R u_clamp (
    .A (in),
    .B (iso_n),
    .Y (out)
  );

endmodule
