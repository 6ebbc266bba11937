// Rising edges at the macro clock pins of rmsc, counted in each phase of a scripted run.
`timescale 1ns/1ps

// The lane count defaults as in the RTL, because a netlist run reads no RTL to set it
`ifndef RMSC_LANES
`define RMSC_LANES 2
`endif

// The level's memory masters, RMSC_KERNEL_MEMORY and RMSC_BUFFER_MEMORY, are defined
// ahead of the bench from its design file. A run without them does not compile.

package macro_edges_pkg;

  int rises [string];                      // clean 0 to 1 at the pin
  int unknown [string];                    // rising edges that start or end unknown
  int enabled [string];                    // clk edges with the macro enable at 1
  int stray [string];                      // pin edges with the macro enable not at 1

endpackage

module macro_edge_probe (
  input logic pin,
  input logic enable,
  input logic sample
);

  string name;
  logic  last = 1'b0;

  initial begin
    name = $sformatf("%m");
    macro_edges_pkg::rises[name] = 0;
    macro_edges_pkg::unknown[name] = 0;
    macro_edges_pkg::enabled[name] = 0;
    macro_edges_pkg::stray[name] = 0;
  end

  // The enable pin is read in the time step of the edge, before the flops behind it move
  always @(pin) begin
    if (last === 1'b0 && pin === 1'b1) begin
      macro_edges_pkg::rises[name]++;
    end else if ((last === 1'b0 && pin !== 1'b0) || (last !== 1'b1 && pin === 1'b1)) begin
      macro_edges_pkg::unknown[name]++;
    end
    if (last !== 1'b1 && pin !== 1'b0 && enable !== 1'b1) begin
      macro_edges_pkg::stray[name]++;
    end
    last = pin;
  end

  always @(posedge sample) begin
    if (enable === 1'b1) macro_edges_pkg::enabled[name]++;
  end

endmodule

// Probes go on the macro models, so the same bench runs on the RTL and on a netlist
bind `RMSC_BUFFER_MEMORY macro_edge_probe u_rclk_edges (.pin(rclk), .enable(ren_in), .sample(rmsc_macro_edges_tb.clk));
bind `RMSC_BUFFER_MEMORY macro_edge_probe u_wclk_edges (.pin(wclk), .enable(wen_in), .sample(rmsc_macro_edges_tb.clk));
bind `RMSC_KERNEL_MEMORY macro_edge_probe u_clk_edges (.pin(clk), .enable(ce_in), .sample(rmsc_macro_edges_tb.clk));

module rmsc_macro_edges_tb;

  localparam int LANES         = `RMSC_LANES;
`ifdef RMSC_KERNEL_WIDE
  localparam int KERNEL_MACROS = 1;        // kernel-store macros a lane
`else
  localparam int KERNEL_MACROS = 2;
`endif
  localparam int PINS          = 8 + KERNEL_MACROS * LANES;  // four line buffers, a kernel store a lane
  localparam int SETTLE_CYCLES = 4;        // power-up edges before the reset reaches the enables
  localparam int RESET_CYCLES  = 60;
  localparam int IDLE_CYCLES   = 600;
  localparam int SHIFT_CYCLES  = 300;
  localparam int AXI_TIMEOUT   = 200;
  localparam int BEAT_TIMEOUT  = 2000;
  localparam int WIDTH         = 16;
  localparam int HEIGHT        = 8;

  localparam logic [11:0] A_CTRL   = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_GEOM   = 12'h008;
  localparam logic [11:0] A_HEIGHT = 12'h00c;
  localparam logic [11:0] A_THRESH = 12'h010;
  localparam logic [11:0] A_KCLASS = 12'h018;
  localparam logic [11:0] A_KDATA  = 12'h01c;

  // DUT PORTS
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        in_valid      = 1'b0;
  logic        in_ready;
  logic [19:0] in_data       = '0;
  logic        in_sof        = 1'b0;
  logic        in_eol        = 1'b0;
  logic        out_valid;
  logic        out_ready     = 1'b1;
  logic [19:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        aclk          = 1'b0;
  logic        aresetn       = 1'b0;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic        irq;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  rmsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #0.5;
      clk  = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk  = 1'b0;
    end
  end

  // FAILURE
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
  endtask

  // Kept as a stop for the broken handshakes, where the rest of the run means nothing
  task automatic abort(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // SCAN INPUTS
  // The scan inputs toggle in every cycle of a shift and are held at 0 otherwise
  always @(negedge clk) begin
    scan_in <= scan_en ? $urandom() : '0;
  end

  // HANDSHAKE COUNTS
  int ar_count  = 0;
  int r_count   = 0;
  int aw_count  = 0;
  int w_count   = 0;
  int b_count   = 0;
  int in_count  = 0;
  int out_count = 0;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always @(posedge aclk) begin
    if (aresetn && s_axi_arvalid && s_axi_arready === 1'b1) ar_count++;
    if (aresetn && s_axi_awvalid && s_axi_awready === 1'b1) aw_count++;
    if (aresetn && s_axi_wvalid && s_axi_wready === 1'b1) w_count++;
    if (aresetn && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      last_rresp = s_axi_rresp;
      last_rdata = s_axi_rdata;
      r_count++;
    end
    if (aresetn && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      last_bresp = s_axi_bresp;
      b_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready === 1'b1) in_count++;
    if (rst_n && out_valid === 1'b1 && out_ready) out_count++;
  end

  // AXI ACCESSES
  // Inputs change half a clk cycle after an aclk edge.
  task automatic slot();
    @(negedge clk);
    while (!aclk) @(negedge clk);
  endtask

  function automatic int count_of(input int channel);
    case (channel)
      0:       return aw_count;
      1:       return w_count;
      2:       return b_count;
      3:       return ar_count;
      default: return r_count;
    endcase
  endfunction

  task automatic wait_for(input int channel, input int target);
    int waited;
    waited = 0;
    while (count_of(channel) < target) begin
      slot();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        abort($sformatf("AXI channel %0d (AW, W, B, AR, R) idle for %0d aclk cycles",
                        channel, AXI_TIMEOUT));
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    slot();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    fork
      begin
        wait_for(0, aw_count + 1);
        s_axi_awvalid = 1'b0;
      end
      begin
        wait_for(1, w_count + 1);
        s_axi_wvalid = 1'b0;
      end
    join
    wait_for(2, aw_count);
    if (last_bresp !== resp) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, last_bresp, resp));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, input logic [1:0] resp, output logic [31:0] data);
    slot();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    wait_for(3, ar_count + 1);
    s_axi_arvalid = 1'b0;
    wait_for(4, ar_count);
    data = last_rdata;
    if (last_rresp !== resp) begin
      fail($sformatf("read of %h answered %0d, expected %0d", addr, last_rresp, resp));
    end
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      axi_read(A_STATUS, 2'd0, data);
      if ((data & mask) === value) return;
    end
    abort($sformatf("STATUS never read %h under mask %h, last %h", value, mask, data));
  endtask

  // PIXEL STREAM
  // One frame of WIDTH by HEIGHT pixels, two pixels a beat. The driver stops at the
  // first cycle with stream_stop set, which a core reset that cuts the frame needs.
  bit stream_stop = 1'b0;

  task automatic send_frame(input int seed);
    int beats;
    int waited;
    beats = WIDTH / 2;
    for (int row = 0; row < HEIGHT; row++) begin
      for (int beat = 0; beat < beats; beat++) begin
        @(negedge clk);
        if (stream_stop) begin
          in_valid = 1'b0;
          return;
        end
        in_valid = 1'b1;
        in_data  = {10'(seed + 37 * row + 11 * beat), 10'(seed + 53 * row + 7 * beat)};
        in_sof   = row == 0 && beat == 0;
        in_eol   = beat == beats - 1;
        waited   = 0;
        @(posedge clk);
        while (in_ready !== 1'b1) begin
          waited++;
          if (waited > BEAT_TIMEOUT) abort($sformatf("input beat %0d of row %0d never taken", beat, row));
          @(negedge clk);
          if (stream_stop) begin
            in_valid = 1'b0;
            return;
          end
          @(posedge clk);
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eol   = 1'b0;
  endtask

  // PHASE ACCOUNTING
  int start_rises [string];
  int start_unknown [string];
  int start_enabled [string];
  int start_stray [string];

  task automatic phase_start();
    start_rises   = macro_edges_pkg::rises;
    start_unknown = macro_edges_pkg::unknown;
    start_enabled = macro_edges_pkg::enabled;
    start_stray   = macro_edges_pkg::stray;
  endtask

  // Escaped netlist names lose their backslashes and spaces, and a placed netlist's
  // slashes become dots, so that every view gives one name
  function automatic string pin_name(input string probe);
    string name;
    string prefix;
    int    cut;
    prefix = "rmsc_macro_edges_tb.dut.";
    name = "";
    foreach (probe[i]) begin
      if (probe[i] == "/") name = {name, "."};
      else if (probe[i] != "\\" && probe[i] != " ") name = {name, string'(probe[i])};
    end
    if (name.substr(0, prefix.len() - 1) == prefix) name = name.substr(prefix.len(), name.len() - 1);
    cut = name.len() - 1;
    while (cut > 0 && name[cut] != ".") cut--;
    case (name.substr(cut + 1, name.len() - 1))
      "u_rclk_edges": return {name.substr(0, cut - 1), ".rclk"};
      "u_wclk_edges": return {name.substr(0, cut - 1), ".wclk"};
      default:        return {name.substr(0, cut - 1), ".clk"};
    endcase
  endfunction

  function automatic bit listed(input string pins, input string pin);
    string word;
    word = "";
    foreach (pins[i]) begin
      if (pins[i] == " ") begin
        if (word == pin) return 1'b1;
        word = "";
      end else begin
        word = {word, string'(pins[i])};
      end
    end
    return word == pin;
  endfunction

  // First of the names that is not among the pins, or "" when all are
  function automatic string absent(input string names, input string pins);
    string word;
    word = "";
    foreach (names[i]) begin
      if (names[i] != " ") word = {word, string'(names[i])};
      if (names[i] == " " || i == names.len() - 1) begin
        if (word != "" && !listed(pins, word)) return word;
        word = "";
      end
    end
    return "";
  endfunction

  function automatic int enabled_in_phase();
    int total;
    total = 0;
    foreach (macro_edges_pkg::enabled[probe]) total += macro_edges_pkg::enabled[probe] - start_enabled[probe];
    return total;
  endfunction

  // Each phase closes with one line a pin. A quiet phase needs no edge at any pin, and an
  // active one needs edges at the pins that it names and at no other, one in every cycle
  // with the macro enabled.
  typedef enum {QUIET, ACTIVE, REPORT} phase_kind_e;

  task automatic phase_end(input string phase, input phase_kind_e kind, input string active = "");
    int rises;
    int unknown;
    int enabled;
    int stray;
    bit wanted;
    string pin;
    foreach (macro_edges_pkg::rises[probe]) begin
      rises   = macro_edges_pkg::rises[probe] - start_rises[probe];
      unknown = macro_edges_pkg::unknown[probe] - start_unknown[probe];
      enabled = macro_edges_pkg::enabled[probe] - start_enabled[probe];
      stray   = macro_edges_pkg::stray[probe] - start_stray[probe];
      pin     = pin_name(probe);
      wanted  = listed(active, pin);
      $display("EDGES %s %s rises %0d unknown %0d enabled %0d stray %0d", phase, pin, rises, unknown, enabled,
               stray);
      if (kind == REPORT) continue;
      if (stray != 0) fail($sformatf("%s: %0d edges at %s with its enable low", phase, stray, pin));
      if (kind == QUIET || !wanted) begin
        if (rises + unknown != 0) fail($sformatf("%s: %0d edges at %s", phase, rises + unknown, pin));
      end else if (rises == 0) begin
        fail($sformatf("%s: no edge at %s", phase, pin));
      end
      if (kind == ACTIVE && rises + unknown != enabled) begin
        fail($sformatf("%s: %0d edges at %s for %0d enabled cycles", phase, rises + unknown, pin, enabled));
      end
    end
  endtask

  // SCAN SHIFT
  // Called at a falling clk edge, so that the phase holds the shift cycles alone
  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
  endtask

  // SEQUENCE
  // With one lane the store of lane 0 also answers a read of lane 1
`ifdef RMSC_KERNEL_WIDE
  localparam string KS0_PINS = "u_ks0.u_sram.u_mem.clk";
  localparam string KS1_OWN  = "g_lane1.u_ks1.u_sram.u_mem.clk";
`else
  localparam string KS0_PINS = "u_ks0.u_sram_a.u_mem.clk u_ks0.u_sram_b.u_mem.clk";
  localparam string KS1_OWN  = "g_lane1.u_ks1.u_sram_a.u_mem.clk g_lane1.u_ks1.u_sram_b.u_mem.clk";
`endif
  localparam string KS1_PINS = LANES == 1 ? KS0_PINS : KS1_OWN;
  localparam string KS_PINS  = LANES == 1 ? KS0_PINS : {KS0_PINS, " ", KS1_PINS};

  logic [31:0] data;
  string       all_pins;
  int          beats;

  initial begin
    #0.1;
    if (macro_edges_pkg::rises.num() != PINS) begin
      abort($sformatf("%0d macro clock pins found, expected %0d", macro_edges_pkg::rises.num(), PINS));
    end
    all_pins = "";
    foreach (macro_edges_pkg::rises[probe]) all_pins = {all_pins, pin_name(probe), " "};
    if (absent(KS_PINS, all_pins) != "") begin
      abort($sformatf("kernel-store clock pin %s not found, the pins are %s", absent(KS_PINS, all_pins), all_pins));
    end

    // Power-up with both resets low
    phase_start();
    repeat (SETTLE_CYCLES) @(negedge clk);
    phase_end("power-up", REPORT);

    phase_start();
    repeat (RESET_CYCLES) @(negedge clk);
    phase_end("a-both-resets-start", QUIET);

    slot();
    rst_n   = 1'b1;
    aresetn = 1'b1;

    phase_start();
    repeat (IDLE_CYCLES) @(negedge clk);
    phase_end("d-idle", QUIET);

    // Register traffic that reaches no kernel
    phase_start();
    axi_read(A_STATUS, 2'd0, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS %h after reset, idle expected", data));
    axi_write(A_GEOM, 32'h0003_0000 | WIDTH, 2'd0);
    axi_write(A_HEIGHT, HEIGHT, 2'd0);
    axi_read(A_THRESH, 2'd0, data);
    axi_write(A_KCLASS, 32'h0000_0000, 2'd0);
    axi_write(A_KDATA, 32'h0102_0304, 2'd2);
    axi_read(A_KDATA, 2'd2, data);
    repeat (40) @(negedge clk);
    phase_end("d-idle-registers", QUIET);

    // Kernel load of class 0, word 6 writes every lane's copy
    axi_write(A_CTRL, 32'h0000_0001, 2'd0);
    poll_status(32'h0000_0003, 32'h0000_0003);
    axi_write(A_KCLASS, 32'h0000_0000, 2'd0);
    phase_start();
    for (int word = 0; word < 7; word++) begin
      axi_write(A_KDATA, 32'h1010_1010 * (word + 1), 2'd0);
    end
    repeat (20) @(negedge clk);
    phase_end("kernel-write", ACTIVE, KS_PINS);

    // A read of lane 1 touches only the macros of the store that holds it
    axi_write(A_KCLASS, 32'h0000_0100, 2'd0);
    phase_start();
    axi_read(A_KDATA, 2'd0, data);
    if (data !== 32'h1010_1010) fail($sformatf("KDATA read %h, expected 10101010", data));
    repeat (20) @(negedge clk);
    phase_end("kernel-read-lane1", ACTIVE, KS1_PINS);

    // Core reset alone, while held; a kernel access in it is refused
    slot();
    phase_start();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    axi_write(A_KCLASS, 32'h0000_0000, 2'd0);
    axi_write(A_KDATA, 32'h5555_5555, 2'd2);
    axi_read(A_KDATA, 2'd2, data);
    repeat (RESET_CYCLES) @(negedge clk);
    phase_end("b-core-reset", QUIET);

    slot();
    rst_n = 1'b1;
    phase_start();
    poll_status(32'h0000_0003, 32'h0000_0003);
    repeat (40) @(negedge clk);
    phase_end("b-core-reset-release", QUIET);

    // The kernel store keeps class 0 through the core reset, and lane 0 answers alone
    axi_write(A_KCLASS, 32'h0000_0000, 2'd0);
    phase_start();
    axi_read(A_KDATA, 2'd0, data);
    if (data !== 32'h1010_1010) fail($sformatf("KDATA read %h after the core reset, expected 10101010", data));
    repeat (20) @(negedge clk);
    phase_end("kernel-read-lane0", ACTIVE, KS0_PINS);

    // AXI reset alone, which also clears hold
    slot();
    phase_start();
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    phase_end("c-axi-reset", QUIET);

    slot();
    aresetn = 1'b1;
    phase_start();
    poll_status(32'h0000_0003, 32'h0000_0001);
    repeat (IDLE_CYCLES) @(negedge clk);
    phase_end("c-axi-reset-release", QUIET);

    // Both resets together from a running block
    slot();
    phase_start();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    phase_end("a-both-resets", QUIET);

    // Shift in both resets, in the core reset alone and out of reset. The cycles after a
    // shift are only reported, because a stitched netlist leaves it with the shifted
    // pattern in its flops, and the first capture may then access a macro.
    phase_start();
    shift(SHIFT_CYCLES);
    phase_end("e-shift-both-resets", QUIET);
    phase_start();
    repeat (10) @(negedge clk);
    phase_end("after-shift-both-resets", REPORT);

    slot();
    aresetn = 1'b1;
    phase_start();
    shift(SHIFT_CYCLES);
    phase_end("e-shift-core-reset", QUIET);
    phase_start();
    repeat (10) @(negedge clk);
    phase_end("after-shift-core-reset", REPORT);

    slot();
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    phase_start();
    shift(SHIFT_CYCLES);
    phase_end("e-shift", QUIET);
    phase_start();
    repeat (10) @(negedge clk);
    phase_end("after-shift", REPORT);

    // Resets again, which clear what the shifts left. On a netlist with scan chains the
    // shifted flops also raise the AXI valids, so the handshake counts start again here.
    slot();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    slot();
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(negedge clk);
    w_count = aw_count;
    b_count = aw_count;
    r_count = ar_count;

    // One frame, which writes and reads all four line buffers and reads every kernel store
    axi_write(A_GEOM, 32'h0003_0000 | WIDTH, 2'd0);
    axi_write(A_HEIGHT, HEIGHT, 2'd0);
    axi_write(A_CTRL, 32'h0000_0004, 2'd0);
    phase_start();
    beats = out_count;
    send_frame(1);
    poll_status(32'h0000_0001, 32'h0000_0001);
    repeat (40) @(negedge clk);
    beats = out_count - beats;
    if (beats != WIDTH / 2 * HEIGHT) fail($sformatf("%0d output beats, expected %0d", beats, WIDTH / 2 * HEIGHT));
    phase_end("stream", ACTIVE, all_pins);

    // Shift in the middle of a frame, with the macro enables still running
    phase_start();
    fork
      send_frame(2);
      begin
        wait (in_count >= WIDTH / 2 * HEIGHT + 44);
        @(negedge clk);
        phase_end("stream-before-shift", REPORT);
        phase_start();
        shift(SHIFT_CYCLES / 3);
        if (enabled_in_phase() == 0) fail("e-shift-in-stream: no macro enabled during the shift");
        phase_end("e-shift-in-stream", QUIET);
        phase_start();
        rst_n = 1'b0;
        stream_stop = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);
        phase_end("core-reset-cut", REPORT);
        phase_start();
        repeat (RESET_CYCLES) @(negedge clk);
        phase_end("b-core-reset-after-cut", QUIET);
      end
    join

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
