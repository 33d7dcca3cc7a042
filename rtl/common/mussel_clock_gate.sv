module mussel_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the clock runs while the domain is in reset, so gated flops take their reset
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
