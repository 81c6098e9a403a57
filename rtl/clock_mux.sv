module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_sel;

  // the kit has no clock mux, so an and-or cell with an inverted select serves
  INVx2_ASAP7_75t_R u_sel_inv (
    .A  (scan_mode),
    .Y  (func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_sel),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
