// Functional or scan clock, selected by test_mode
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in both modes, so a plain AND-OR cell serves and no
  // glitch-free switch is needed. The cells are instantiated to give the
  // clock trees a fixed root that the layout scripts find by name. The AND-OR
  // cell is the strongest of its kind at the lowest threshold, since every
  // sink of the clock waits for it.
  logic functional_select;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_SL u_select_cell (
    .A1(clk_func),
    .A2(functional_select),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
