// Single-port 256x256 kernel-store memory wrapper: one macro holds a class's
// 200 coefficient bits in one word (level rmsc_k256).
module rmsc_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gclk;

  rmsc_macro_clkgate u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram7_256x256 u_mem (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
