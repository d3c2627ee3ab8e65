// Clamp to 1

module tce_iso_or (
  input  logic in,
  input  logic iso,
  output logic out
);

  OR2x2_ASAP7_75t_R u_clamp (
    .A (in),
    .B (iso),
    .Y (out)
  );

endmodule
