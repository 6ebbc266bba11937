// Lockstep pair of the top level and a mutated copy, with every output compared.
module mutant_miter #(
  parameter int RESET_CYCLES = 4
) (
  input  logic        clk,
  input  logic        aclk,                // marks the AXI domain, see scripts/mutant_proof.py
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [19:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        out_ready,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic [15:0] scan_in,
  output logic        differ
);

  // START
  // Both resets are held low for the first cycles, after which every input is free.
  logic [2:0] boot = '0;
  logic       booted;
  (* keep *) logic aclk_phase;                // aclk edge at the end of this cycle, no start value
  (* keep *) logic first_cycle = 1'b1;         // the mutant starts from the original's state

  assign booted = (boot == 3'(RESET_CYCLES));

  always_ff @(posedge clk) begin
    if (!booted) begin
      boot <= boot + 3'd1;
    end
    aclk_phase <= !aclk_phase;
    first_cycle <= 1'b0;
  end

  // PAIR
  localparam int OUTPUTS = 1 + 1 + 20 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 16;

  logic [OUTPUTS-1:0] port [2];

  rmsc u_orig (
    .clk           (clk),
    .rst_n         (rst_n && booted),
    .in_valid      (in_valid),
    .in_ready      (port[0][0]),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .out_valid     (port[0][1]),
    .out_ready     (out_ready),
    .out_data      (port[0][21:2]),
    .out_sof       (port[0][22]),
    .out_eol       (port[0][23]),
    .aclk          (aclk),
    .aresetn       (aresetn && booted),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (port[0][24]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (port[0][25]),
    .s_axi_bresp   (port[0][27:26]),
    .s_axi_bvalid  (port[0][28]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (port[0][29]),
    .s_axi_rdata   (port[0][61:30]),
    .s_axi_rresp   (port[0][63:62]),
    .s_axi_rvalid  (port[0][64]),
    .s_axi_rready  (s_axi_rready),
    .irq           (port[0][65]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (port[0][81:66])
  );

  mut_rmsc u_mut (
    .clk           (clk),
    .rst_n         (rst_n && booted),
    .in_valid      (in_valid),
    .in_ready      (port[1][0]),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .out_valid     (port[1][1]),
    .out_ready     (out_ready),
    .out_data      (port[1][21:2]),
    .out_sof       (port[1][22]),
    .out_eol       (port[1][23]),
    .aclk          (aclk),
    .aresetn       (aresetn && booted),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (port[1][24]),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (port[1][25]),
    .s_axi_bresp   (port[1][27:26]),
    .s_axi_bvalid  (port[1][28]),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (port[1][29]),
    .s_axi_rdata   (port[1][61:30]),
    .s_axi_rresp   (port[1][63:62]),
    .s_axi_rvalid  (port[1][64]),
    .s_axi_rready  (s_axi_rready),
    .irq           (port[1][65]),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (port[1][81:66])
  );

  assign differ = (port[0] != port[1]);

endmodule
