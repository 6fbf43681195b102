// Clock gate for rarely loaded registers, built on the kit's integrated clock gate cell.
module attn_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,  // scan_en, so that gated flops shift
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
