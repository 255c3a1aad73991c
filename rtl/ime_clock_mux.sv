// Static clock select between the functional clock and the scan clock.
module ime_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 mux cell. The AND-OR cell is instantiated by hand so
  // synthesis cannot restructure the clock path, and select only changes
  // while resets are asserted, so no glitch-free switch is needed.
  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_functional),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
