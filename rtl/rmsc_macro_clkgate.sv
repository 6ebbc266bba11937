// Clock gate of one macro clock pin, open only in a cycle that accesses the macro.
module rmsc_macro_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The macros have no reset and hold no scan cells, so neither a reset nor the
  // shift opens the gate. The macro's own enable pins still decide the access.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable && !scan_en),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
