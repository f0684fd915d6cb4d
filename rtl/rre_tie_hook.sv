// Tied-low net kept through synthesis, for a later metal-only change

module rre_tie_hook (
  output logic tie_lo
);

  TIELOx1_ASAP7_75t_L u_cell (
    .L (tie_lo)
  );

endmodule
