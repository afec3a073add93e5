// Clock gate

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clock),
    .GCLK(gated_clock)
  );

endmodule
