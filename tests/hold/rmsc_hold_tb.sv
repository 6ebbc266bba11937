// Kernel hold testbench of rmsc: one case folder of tests/hold at the ports, with the kernel macros' clock edges counted.
`timescale 1ns/1ps

// The level's kernel-store memory master, RMSC_KERNEL_MEMORY, is defined ahead of the
// bench: by the sign-off configuration, or in a file ahead of it. A run without it
// does not compile. A netlist keeps no lane count, so the RTL's default of two
// stands where the level gives none.
`ifndef RMSC_LANES
`define RMSC_LANES 2
`endif

package hold_pkg;

  bit counting = 1'b0;                     // edges count toward the case's figures
  bit shifting = 1'b0;
  int rises [string];
  int unknown [string];
  int shift_rises [string];
  int hits [string];                       // hits seen in each kernel store, RTL only
  int reads [string];

endpackage

module hold_edge_probe (
  input logic pin
);

  string name;
  logic  last = 1'b0;

  initial begin
    name = $sformatf("%m");
    hold_pkg::rises[name] = 0;
    hold_pkg::unknown[name] = 0;
    hold_pkg::shift_rises[name] = 0;
  end

  always @(pin) begin
    if (hold_pkg::shifting && last !== 1'b1 && pin !== 1'b0) begin
      hold_pkg::shift_rises[name]++;
    end else if (hold_pkg::counting) begin
      if (last === 1'b0 && pin === 1'b1) begin
        hold_pkg::rises[name]++;
      end else if ((last === 1'b0 && pin !== 1'b0) || (last !== 1'b1 && pin === 1'b1)) begin
        hold_pkg::unknown[name]++;
      end
    end
    last = pin;
  end

endmodule

bind `RMSC_KERNEL_MEMORY hold_edge_probe u_hold_edges (.pin(clk));

// SHADOW OF THE KEPT KERNELS
// Follows which class's current kernel is on the macro outputs and which is in the
// held register, each with the access epoch it was read in. A kernel access, the core
// reset and the shift start a new epoch, so a kernel read before them is stale.
// Every read must hand the lane the kernel of the class it read, and every hit must
// find that class's tag in its slot.
module hold_shadow (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       read_en,
  input logic [7:0] read_class,
  input logic       hit,
  input logic       read_macros,
  input logic       access,
  input logic       acc_req,
  input logic       outputs_slot,
  input logic       take_held,
  input logic       held_gclk,
  input logic [6:0] tag0,
  input logic [6:0] tag1
);

  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    logic [31:0] epoch;
  } kernel_t;

  string       name;
  logic [31:0] epoch = '0;
  kernel_t     outputs = '0;
  kernel_t     held = '0;
  kernel_t     taken;
  kernel_t     kept;
  logic        last_read = 1'b0;
  logic [7:0]  last_class = '0;
  logic [6:0]  tag;

  initial begin
    name = $sformatf("%m");
    hold_pkg::hits[name] = 0;
    hold_pkg::reads[name] = 0;
  end

  function automatic bit fresh(input kernel_t kernel, input logic [7:0] index);
    return kernel.valid === 1'b1 && kernel.epoch == epoch && kernel.index === index;
  endfunction

  always @(posedge clk) begin
    // the coefficients taken at this edge belong to the class read at the last one
    taken = take_held ? held : outputs;
    if (last_read && !rst && !scan_en) begin
      a_taken : assert (fresh(taken, last_class))
        else $error("kernel store %s: the coefficients of class %0d were taken after a read of class %0d (%s, %s)",
                    name, taken.index, last_class, take_held ? "held" : "outputs",
                    taken.valid !== 1'b1 ? "none" : taken.epoch != epoch ? "stale" : "current");
    end

    if (read_en === 1'b1 && !rst && !scan_en) begin
      hold_pkg::reads[name]++;
      if (hit === 1'b1) begin
        hold_pkg::hits[name]++;
        kept = (read_class[6] == outputs_slot) ? outputs : held;
        tag = read_class[6] ? tag1 : tag0;
        a_hit : assert (fresh(kept, read_class) && tag === {kept.index[7], kept.index[5:0]})
          else $error("kernel store %s: hit on class %0d with tag %02h, the slot's kernel is of class %0d (%s)",
                      name, read_class, tag, kept.index,
                      kept.valid !== 1'b1 ? "none" : kept.epoch != epoch ? "stale" : "current");
      end
    end

    last_read <= read_en === 1'b1 && !rst && !scan_en;
    last_class <= read_class;
    if (rst || scan_en || acc_req || access) begin
      epoch <= epoch + 1;
    end
    if (read_macros === 1'b1 && !access && !rst && !scan_en) begin
      outputs <= '{valid: 1'b1, index: read_class, epoch: epoch};
    end else if (access || rst) begin
      outputs <= '0;
    end
  end

  always @(posedge held_gclk) begin
    held <= outputs;
  end

endmodule

`ifndef RMSC_HOLD_NETLIST
bind rmsc_ks hold_shadow u_hold_shadow (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .read_en      (read_en),
  .read_class   (read_class),
  .hit          (hit),
  .read_macros  (read_macros),
  .access       (access),
  .acc_req      (acc_req),
  .outputs_slot (outputs_slot),
  .take_held    (take_held),
  .held_gclk    (held_gclk),
  .tag0         (kept_tags[6:0]),
  .tag1         (kept_tags[13:7])
);
`endif

module rmsc_hold_tb;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int TAIL_CYCLES     = 200;
  localparam int RESET_CYCLES    = 10;
  localparam int AXI_TIMEOUT     = 2000;

  localparam int RNG_IN   = 0;
  localparam int RNG_OUT  = 1;
  localparam int RNG_B    = 2;
  localparam int RNG_R    = 3;
  localparam int RNG_SCAN = 4;

  // DUT PORTS
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        in_valid      = 1'b0;
  logic        in_ready;
  logic [19:0] in_data       = '0;
  logic        in_sof        = 1'b0;
  logic        in_eol        = 1'b0;
  logic        out_valid;
  logic        out_ready     = 1'b0;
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
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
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
  // aclk runs at half the rate of clk, and both change in one process
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns <= 0.0) fail("+period_ns must be positive");
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // FAILURE
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // RANDOM STREAMS
  logic [31:0] rng [5];

  function automatic logic [31:0] draw(input int stream);
    logic [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  // CASE FILES
  string       case_dir;
  string       cmd_word [$];
  string       cmd_text [$];
  int          cmd_line [$];
  logic [21:0] exp_beat [$];
  int          exp_frame [$];
  int          exp_index [$];
  int          resync_at [$];
  int          exp_edges [int];                // clock edges at each macro of a store

  function automatic string uncomment(input string text);
    byte c;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == "#" || c == 8'h0a || c == 8'h0d) return text.substr(0, i - 1);
    end
    return text;
  endfunction

  function automatic int count_words(input string text);
    int  words;
    bit  in_word;
    byte c;
    words = 0;
    in_word = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (c == " " || c == 8'h09 || c == 8'h0a || c == 8'h0d) in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        words++;
      end
    end
    return words;
  endfunction

  // One beat line, DDDDD S E in hex, and a fourth field on an input beat
  function automatic bit parse_beat(input string text, output logic [21:0] beat, input bit input_beat);
    logic [31:0] data, sof, eol, mark;
    int          n, words;
    words = count_words(text);
    mark = '0;
    if (input_beat && words == 4) n = $sscanf(text, "%h %h %h %h", data, sof, eol, mark);
    else n = $sscanf(text, "%h %h %h", data, sof, eol);
    beat = {data[19:0], sof[0], eol[0]};
    return n == words && (words == 3 || (input_beat && words == 4)) && !$isunknown({data, sof, eol, mark})
           && data < 32'h10_0000 && sof < 2 && eol < 2 && mark < 2;
  endfunction

  task automatic read_lines(input string name, output string lines [$], output int numbers [$]);
    int    fd, line;
    string path, text;
    path = {case_dir, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      text = uncomment(text);
      if (count_words(text) == 0) continue;
      lines.push_back(text);
      numbers.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    string       lines [$];
    int          numbers [$];
    string       word;
    int          frame, index, store, reads, hits, accesses, edges;
    logic [21:0] beat;

    read_lines("stim.txt", lines, numbers);
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%s", word));
      cmd_word.push_back(word);
      cmd_text.push_back(lines[i]);
      cmd_line.push_back(numbers[i]);
    end

    lines.delete();
    numbers.delete();
    read_lines("expect.txt", lines, numbers);
    frame = 0;
    index = 0;
    foreach (lines[i]) begin
      void'($sscanf(lines[i], "%s", word));
      if (word == "frame") begin
        if ($sscanf(lines[i], "%s %d", word, frame) != 2) fail($sformatf("expect.txt line %0d: cannot read", numbers[i]));
        index = 0;
      end else if (word == "resync") begin
        resync_at.push_back(exp_beat.size());
      end else if (parse_beat(lines[i], beat, 1'b0)) begin
        exp_beat.push_back(beat);
        exp_frame.push_back(frame);
        exp_index.push_back(index);
        index++;
      end else begin
        fail($sformatf("expect.txt line %0d: cannot read '%s'", numbers[i], lines[i]));
      end
    end

    lines.delete();
    numbers.delete();
    read_lines("edges.txt", lines, numbers);
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "store %d %d %d %d %d", store, reads, hits, accesses, edges) != 5
          || count_words(lines[i]) != 6 || edges != reads - hits + accesses) begin
        fail($sformatf("edges.txt line %0d: cannot read '%s'", numbers[i], lines[i]));
      end
      exp_edges[store] = edges;
    end
    if (exp_edges.num() != `RMSC_LANES) fail($sformatf("edges.txt names %0d stores, the level has %0d", exp_edges.num(), `RMSC_LANES));
  endtask

  // CORE STREAMS
  int          cycle       = 0;
  int          in_count    = 0;
  int          out_count   = 0;
  int          exp_next    = 0;
  int          resyncs     = 0;
  int          progress    = 0;
  bit          core_armed  = 1'b0;              // the ports are judged
  bit          rst_n_last  = 1'b0;
  bit          out_stalled = 1'b0;
  logic [21:0] out_held    = '0;
  logic [21:0] in_beats [$];
  int          in_head     = 0;
  int          in_seen     = 0;
  int          inrate      = 100;
  int          outrate     = 100;
  int          brate       = 100;
  int          rrate       = 100;

  always @(posedge clk) begin
    cycle++;
    if (core_armed) begin
      if ($isunknown({in_ready, out_valid}))
        fail("in_ready or out_valid is unknown");
      if (!rst_n_last && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail("in_ready or out_valid high while rst_n is low");
      if (out_stalled && (out_valid !== 1'b1 || {out_data, out_sof, out_eol} !== out_held))
        fail($sformatf("output beat %0d changed while out_ready was low", out_count));
      if (rst_n && in_valid && in_ready === 1'b1) begin
        in_count++;
        progress++;
      end
      if (out_valid === 1'b1 && out_ready) begin
        if (exp_next >= exp_beat.size())
          fail($sformatf("output beat %0d (%05h sof %0d eol %0d) with no beat expected",
                         out_count, out_data, out_sof, out_eol));
        else if ({out_data, out_sof, out_eol} !== exp_beat[exp_next])
          fail($sformatf("frame %0d beat %0d (output beat %0d): got %05h sof %0d eol %0d, expected %05h sof %0d eol %0d",
                         exp_frame[exp_next], exp_index[exp_next], out_count, out_data, out_sof, out_eol,
                         exp_beat[exp_next][21:2], exp_beat[exp_next][1], exp_beat[exp_next][0]));
        exp_next++;
        out_count++;
        progress++;
      end
    end
    // The beat delivered at the reset edge still belongs to the frame before it
    if (rst_n_last && !rst_n) begin
      if (resyncs >= resync_at.size()) fail($sformatf("core reset %0d has no resync line in expect.txt", resyncs + 1));
      else if (exp_next > resync_at[resyncs]) fail($sformatf("output ran past the resync point of core reset %0d", resyncs + 1));
      else exp_next = resync_at[resyncs];
      resyncs++;
    end
    out_stalled = core_armed && rst_n && out_valid === 1'b1 && !out_ready;
    out_held = {out_data, out_sof, out_eol};
    rst_n_last = rst_n;
  end

  // Inputs change on the falling clk edge
  always @(negedge clk) begin
    if (in_valid && in_count != in_seen) begin
      in_head++;
      in_valid = 1'b0;
    end
    in_seen = in_count;
    if (!in_valid && rst_n && in_head < in_beats.size() && chance(RNG_IN, inrate)) begin
      {in_data, in_sof, in_eol} = in_beats[in_head];
      in_valid = 1'b1;
    end
    out_ready = chance(RNG_OUT, outrate);
    scan_in = scan_en ? draw(RNG_SCAN) : '0;
  end

  // WATCHDOG
  int quiet = 0;
  int seen  = 0;

  task automatic tick();
    @(negedge clk);
    if (progress != seen) begin
      seen = progress;
      quiet = 0;
    end else begin
      quiet++;
      if (quiet >= WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no progress for %0d cycles (%0d beats taken, %0d of %0d expected beats out)",
                       WATCHDOG_CYCLES, in_count, exp_next, exp_beat.size()));
    end
  endtask

  // AXI MASTER
  // One request at a time. Its inputs change where aclk is high, half a clk cycle
  // after an aclk edge, and the handshakes are read at the falling clk edge before
  // the next aclk edge, where every input and output of that edge is settled.
  task automatic aclk_slot();
    tick();
    while (!aclk) tick();
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] resp, input logic [1:0] mask, input int line);
    bit aw_done, w_done, b_done;
    int waited;
    aclk_slot();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = chance(RNG_B, brate);
    {aw_done, w_done, b_done} = '0;
    waited = 0;
    while (!b_done) begin
      tick();
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        if (s_axi_awvalid || s_axi_wvalid) fail($sformatf("stim line %0d: B response before the write was taken", line));
        if ((s_axi_bresp & mask) !== (resp & mask))
          fail($sformatf("write %03h (stim line %0d): bresp %0d, expected %0d", addr, line, s_axi_bresp, resp));
        b_done = 1'b1;
      end
      tick();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      s_axi_bready = !b_done && chance(RNG_B, brate);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("write %03h (stim line %0d) never answered", addr, line));
    end
    progress++;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int line, output logic [31:0] data,
                          output logic [1:0] resp);
    bit ar_done, r_done;
    int waited;
    aclk_slot();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = chance(RNG_R, rrate);
    {ar_done, r_done} = '0;
    waited = 0;
    while (!r_done) begin
      tick();
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        if (s_axi_arvalid) fail($sformatf("stim line %0d: R response before the read was taken", line));
        data = s_axi_rdata;
        resp = s_axi_rresp;
        r_done = 1'b1;
      end
      tick();
      if (ar_done) s_axi_arvalid = 1'b0;
      s_axi_rready = !r_done && chance(RNG_R, rrate);
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("read %03h (stim line %0d) never answered", addr, line));
    end
    progress++;
  endtask

  // RESETS AND SHIFT
  bit core_dirty = 1'b0;                        // shifted, and not yet through a core reset
  bit axi_dirty  = 1'b0;

  task automatic rst_core(input int cycles);
    rst_n = 1'b0;
    tick();
    in_head = in_beats.size();
    in_valid = 1'b0;
    repeat (cycles - 1) tick();
    rst_n = 1'b1;
    if (core_dirty) begin
      core_dirty = 1'b0;
      core_armed = 1'b1;
      hold_pkg::counting = !axi_dirty;
    end
    tick();
  endtask

  task automatic rst_axi(input int cycles);
    while (!aclk) tick();
    aresetn = 1'b0;
    repeat (2 * cycles) tick();
    aresetn = 1'b1;
    axi_dirty = 1'b0;
    hold_pkg::counting = !core_dirty;
    repeat (2) tick();
  endtask

  // A netlist leaves the shift with drawn flop values, so the ports and the macro
  // edges are not judged until both resets have followed. The macro clocks must stay
  // still in the shift itself.
  task automatic shift(input int cycles);
    core_armed = 1'b0;
    core_dirty = 1'b1;
    axi_dirty = 1'b1;
    hold_pkg::counting = 1'b0;
    hold_pkg::shifting = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) tick();
    scan_en = 1'b0;
    hold_pkg::shifting = 1'b0;
    tick();
  endtask

  // EDGE FIGURES
  function automatic int store_of(input string probe);
    for (int i = 0; i + 5 <= probe.len(); i++) begin
      if (probe.substr(i, i + 4) == "u_ks1") return 1;
    end
    for (int i = 0; i + 5 <= probe.len(); i++) begin
      if (probe.substr(i, i + 4) == "u_ks0") return 0;
    end
    return -1;
  endfunction

  task automatic check_edges();
    int store;
    int probes [int];
    foreach (hold_pkg::rises[probe]) begin
      store = store_of(probe);
      $display("HOLD EDGES %s store %0d rises %0d unknown %0d in shift %0d expected %0d", probe, store,
               hold_pkg::rises[probe], hold_pkg::unknown[probe], hold_pkg::shift_rises[probe],
               exp_edges.exists(store) ? exp_edges[store] : -1);
      if (!exp_edges.exists(store)) fail($sformatf("kernel macro %s belongs to no store of edges.txt", probe));
      probes[store] = probes.exists(store) ? probes[store] + 1 : 1;
      if (hold_pkg::shift_rises[probe] != 0)
        fail($sformatf("%s: %0d clock edges in the shift", probe, hold_pkg::shift_rises[probe]));
      if (hold_pkg::unknown[probe] != 0)
        fail($sformatf("%s: %0d clock edges from or to an unknown level", probe, hold_pkg::unknown[probe]));
      if (hold_pkg::rises[probe] != exp_edges[store])
        fail($sformatf("%s: %0d clock edges, the model expects %0d", probe, hold_pkg::rises[probe], exp_edges[store]));
    end
`ifdef RMSC_KERNEL_WIDE
    foreach (exp_edges[s]) if (!probes.exists(s) || probes[s] != 1) fail($sformatf("store %0d has no single kernel macro", s));
`else
    foreach (exp_edges[s]) if (!probes.exists(s) || probes[s] != 2) fail($sformatf("store %0d has no pair of kernel macros", s));
`endif
    foreach (hold_pkg::reads[name]) begin
      $display("HOLD READS %s reads %0d hits %0d", name, hold_pkg::reads[name], hold_pkg::hits[name]);
    end
  endtask

  // COMMANDS
  bit ended = 1'b0;

  task automatic run_command(input string word, input string text, input int line);
    string       name, path, token;
    string       beat_lines [$];
    int          beat_numbers [$];
    int          n, words, count;
    logic [31:0] a, b, c, d, e, data;
    logic [1:0]  resp;
    logic [21:0] beat;
    bit          found;
    words = count_words(text);
    case (word)
      "inrate", "outrate", "brate", "rrate", "wait_in", "wait_out", "cycles", "rst_core", "rst_axi",
      "expect_in", "shift": begin
        if ($sscanf(text, "%s %d", token, count) != 2 || words != 2 || count < 0)
          fail($sformatf("stim line %0d: cannot read '%s'", line, text));
        case (word)
          "inrate":    inrate = count;
          "outrate":   outrate = count;
          "brate":     brate = count;
          "rrate":     rrate = count;
          "wait_in":   while (in_count < count) tick();
          "wait_out":  while (out_count < count) tick();
          "cycles":    repeat (count) begin tick(); quiet = 0; end
          "rst_core":  rst_core(count);
          "rst_axi":   rst_axi(count);
          "shift":     shift(count);
          default:
            if (in_count != count) fail($sformatf("%0d input beats taken at stim line %0d, expected %0d", in_count, line, count));
        endcase
      end
      "beats": begin
        if ($sscanf(text, "%s %s", token, name) != 2 || words != 2) fail($sformatf("stim line %0d: cannot read '%s'", line, text));
        read_lines(name, beat_lines, beat_numbers);
        foreach (beat_lines[i]) begin
          if (!parse_beat(beat_lines[i], beat, 1'b1)) fail($sformatf("%s line %0d: cannot read '%s'", name, beat_numbers[i], beat_lines[i]));
          in_beats.push_back(beat);
        end
      end
      "write", "read": begin
        e = 32'h3;
        if (words == 6) n = $sscanf(text, "%s %h %h %h %h %h", token, a, b, c, d, e);
        else n = $sscanf(text, "%s %h %h %h %h", token, a, b, c, d);
        if (!(n == words && (n == 5 || n == 6)) || $isunknown({a, b, c, d, e}) || a > 32'hfff || d > 3 || e > 3)
          fail($sformatf("stim line %0d: cannot read '%s'", line, text));
        if (word == "write") begin
          axi_write(a[11:0], b, c[3:0], d[1:0], e[1:0], line);
        end else begin
          axi_read(a[11:0], line, data, resp);
          if ((data & c) !== b || (resp & e[1:0]) !== (d[1:0] & e[1:0]))
            fail($sformatf("read %03h (stim line %0d): rdata %08h rresp %0d, expected %08h under mask %08h, rresp %0d",
                           a[11:0], line, data, resp, b, c, d));
        end
      end
      "poll": begin
        if ($sscanf(text, "%s %h %h %h %d", token, a, b, c, count) != 5 || words != 5 || count < 1)
          fail($sformatf("stim line %0d: cannot read '%s'", line, text));
        found = 1'b0;
        for (int i = 0; i < count && !found; i++) begin
          axi_read(a[11:0], line, data, resp);
          if (resp !== 2'b00) fail($sformatf("poll %03h (stim line %0d): rresp %0d", a[11:0], line, resp));
          found = (data & b) === c;
        end
        if (!found) fail($sformatf("poll %03h (stim line %0d): rdata %08h under mask %08h never became %08h",
                                   a[11:0], line, data, b, c));
      end
      "expect_ready":
        if (in_ready !== 1'b1) fail($sformatf("in_ready is low at stim line %0d", line));
      "sync": ;
      "end": begin
        while (exp_next < exp_beat.size()) tick();
        repeat (TAIL_CYCLES) begin
          tick();
          quiet = 0;
        end
        if (resyncs != resync_at.size()) fail($sformatf("%0d core resets for %0d resync lines", resyncs, resync_at.size()));
        check_edges();
        $display("FIGURE cycles %0d", cycle);
        if (!failed) $display("BENCH PASS");
        ended = 1'b1;
        $finish;
      end
      default: fail($sformatf("stim line %0d: cannot read '%s'", line, text));
    endcase
  endtask

  initial begin
    string case_name;
    int    seed;
    if (!$value$plusargs("case=%s", case_name)) fail("no +case=NAME given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 5; i++) begin
      rng[i] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (i + 1);
      repeat (8) void'(draw(i));
    end
    case_dir = {"tests/hold/", case_name};
    load_case();

    // both resets, released where aclk is high
    repeat (RESET_CYCLES) tick();
    while (!aclk) tick();
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_armed = 1'b1;
    hold_pkg::counting = 1'b1;
    tick();
    if (in_ready !== 1'b1) fail("in_ready is low in the first cycle after the core reset");

    // The loop stops itself, because $finish takes effect only at the end of the
    // time step in some simulators
    foreach (cmd_word[pc]) begin
      if (ended) break;
      run_command(cmd_word[pc], cmd_text[pc], cmd_line[pc]);
      quiet = 0;
    end
    if (!ended) fail("stim.txt ends without end");
  end

endmodule
