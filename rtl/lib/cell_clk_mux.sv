// Clock select from kit cells, so that timing sees the select as a gating
// input and case analysis on sel stops the unselected clock; sel is static
// (test_mode) while the clocks run.
module cell_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
