module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.888889;
  localparam real RX_PERIOD = 1.777778;
  localparam real RING_PERIOD = 4.0;
  localparam real RX_PHASE [4] = '{0.178, 0.622, 1.067, 1.511};
  localparam real RESET_NS = 40.0;        // 45 core, 22 rx and 10 ring cycles
  localparam int RUN_CYCLES = 4600;       // core cycles after release, past the first steering commit
  localparam int STROBE_CYCLES [2] = '{200, 4300};
  localparam int CLOCK_GATES = 25;        // 4 units and 21 RAM ports
  localparam int RAM_GATES = 21;          // 9 single-port RAMs, 6 two-port RAMs with a gate a port

  // DUT PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n;
  logic [15:0] rx_data [4] = '{default: '0};
  logic [23:0] beam_data;
  logic        beam_valid;
  logic        frame_strobe = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [15:0] scan_out;

  saury_ttd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .beam_data      (beam_data),
    .beam_valid     (beam_valid),
    .frame_strobe   (frame_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    initial begin
      #(RX_PHASE[lane]);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end

    // Converter data changes a quarter period after each edge, so it is centred on the edges.
    initial begin
      logic [15:0] state;
      state = 16'h1d0f + 16'(lane * 16'h3a5);
      #(RX_PHASE[lane] + RX_PERIOD / 4);
      forever begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        rx_data[lane] = state;
        #(RX_PERIOD / 2);
      end
    end
  end

  // CHECK COUNTS
  int core_cycle = 0;
  int valid_cycles = 0;
  int unknown [string];
  int checked [string];

  // ROUTED NETLISTS
  // A routed netlist's scan_out carries the last flop of each chain, so +skip_scan_out leaves it out.
  // +known_flops=NAME,NAME names cells that must hold a known state at every core edge from the end of
  // core reset on. Their watch is bound into the netlist's flop cells from a file of its own.
  bit skip_scan_out;
  string known_flops [$];
  int flop_clocks [string];

  initial begin
    automatic string list = "";
    automatic int start = 0;
    skip_scan_out = $test$plusargs("skip_scan_out");
    void'($value$plusargs("known_flops=%s", list));
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) begin
          known_flops.push_back(list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  end

  function automatic bit flop_named(string name);
    foreach (known_flops[index]) begin
      if (known_flops[index] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RESETS
  // Every domain starts from X. The resets fall from X ahead of the first clock edge, so that the
  // synchronizers see an asserting edge, and all are released together.
  bit released = 1'b0;

  initial begin
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    ring_rst_n = 1'b1;
    released = 1'b1;
  end

  // RING TRAFFIC
  // A read of ID and STATUS, a write of CTRL and a frame for the next node, so the node answers
  // and forwards while its outputs are watched.
  task automatic send_frame(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data);
    logic [7:0] bytes [7];
    bytes = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_frame = index == 0;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  initial begin
    wait (released);
    repeat (20) @(negedge ring_clk);
    send_frame(8'h00, 16'h0000, 32'h0);
    repeat (40) @(negedge ring_clk);
    send_frame(8'h40, 16'h0001, 32'h1);
    repeat (40) @(negedge ring_clk);
    send_frame(8'h00, 16'h0002, 32'h0);
    repeat (40) @(negedge ring_clk);
    send_frame(8'h01, 16'h0001, 32'h0);
  end

  // FRAME STROBES
  // The second strobe comes after the first steering commit and swaps in the fitted words.
  initial begin
    wait (released);
    for (int index = 0; index < 2; index++) begin
      while (core_cycle < STROBE_CYCLES[index]) @(negedge core_clk);
      frame_strobe = 1'b1;
      @(negedge core_clk);
      frame_strobe = 1'b0;
    end
  end

  // CHECKS
  function automatic void judge(string name, logic good, string fault = "unknown");
    checked[name]++;
    if (!good) begin
      if (!unknown.exists(name)) begin
        $display("%t: %s %s, first failure", $realtime, name, fault);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (released) begin
      core_cycle++;
      judge("beam_valid", !$isunknown(beam_valid));
      if (!skip_scan_out) begin
        judge("scan_out", scan_out === 16'h0000, "not 0");
      end
      if (beam_valid === 1'b1) begin
        valid_cycles++;
        judge("beam_data", !$isunknown(beam_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      judge("ring_out_frame", !$isunknown(ring_out_frame));
      judge("ring_out_data", !$isunknown(ring_out_data));
    end
  end

  // CLOCK GATES
  // The simulator takes an unknown gated clock as an edge, so a unit whose gate stays shut in reset
  // would still look reset. Every gated clock must therefore be known at every core edge, from the
  // first one in reset on. The watch is bound into the gate cell, which the RTL and the netlist share.
  int gates_watched = 0;
  int ram_gates_in_reset = 0;

  bind ICGx1_ASAP7_75t_R gate_watch u_watch (
    .CLK  (CLK),
    .GCLK (GCLK)
  );

  // VERDICT
  initial begin
    automatic string names [$] = {"beam_valid", "beam_data", "ring_out_frame", "ring_out_data"};
    automatic int failed = 0;
    wait (released);
    wait (core_cycle == RUN_CYCLES);
    if (skip_scan_out) begin
      $display("scan_out: left out");
    end else begin
      names.push_back("scan_out");
    end
    names = {names, known_flops, "gated clock", "RAM clock in reset"};
    foreach (names[index]) begin
      automatic int count = unknown.exists(names[index]) ? unknown[names[index]] : 0;
      automatic int total = checked.exists(names[index]) ? checked[names[index]] : 0;
      $display("%s: %0d of %0d samples failed", names[index], count, total);
      if (count != 0 || total == 0) begin
        failed++;
      end
    end
    $display("beam_valid was 1 in %0d of %0d cycles", valid_cycles, RUN_CYCLES);
    $display("clock gates watched: %0d of %0d", gates_watched, CLOCK_GATES);
    if (gates_watched != CLOCK_GATES) begin
      failed++;
    end
    $display("RAM gates watched in reset: %0d of %0d", ram_gates_in_reset, RAM_GATES);
    if (ram_gates_in_reset != RAM_GATES) begin
      failed++;
    end
    if (known_flops.size() != 0) begin
      $display("flops watched: %0d of %0d", flop_clocks.num(), known_flops.size());
    end
    foreach (known_flops[index]) begin
      automatic int clocks = flop_clocks.exists(known_flops[index]) ? flop_clocks[known_flops[index]] : 0;
      $display("%s clocked %0d times after reset", known_flops[index], clocks);
      if (clocks == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("XCHECK FAIL: %0d signals unknown or never sampled", failed);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

module gate_watch (
  input logic CLK,
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    xcheck_tb.gates_watched++;
  end

  always @(posedge CLK) begin
    #(xcheck_tb.CORE_PERIOD / 4);   // clock high, so the latched enable shows
    xcheck_tb.judge("gated clock", !$isunknown(GCLK), $sformatf("unknown at %m"));
  end

  // RAM GATES IN RESET
  // A RAM gate is told from a unit gate by its instance name, which synthesis keeps inside the flat,
  // escaped name. Its clock must not rise while core_rst_n is low and must read 0 at every core edge
  // there. The core edge is used rather than CLK, because a snapshot RAM's gate sits behind the
  // snapshot unit's own gate.
  bit ram_gate;
  int reset_samples = 0;

  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    automatic string path = $sformatf("%m");
    ram_gate = path_has(path, "u_ram_gate") || path_has(path, "u_read_gate") || path_has(path, "u_write_gate");
  end

  always @(posedge GCLK) begin
    if (ram_gate && xcheck_tb.core_rst_n === 1'b0) begin
      xcheck_tb.judge("RAM clock in reset", 1'b0, $sformatf("rose at %m"));
    end
  end

  always @(posedge xcheck_tb.core_clk) begin
    if (ram_gate && xcheck_tb.core_rst_n === 1'b0) begin
      #(xcheck_tb.CORE_PERIOD / 4);
      xcheck_tb.judge("RAM clock in reset", GCLK === 1'b0, $sformatf("not 0 at %m"));
      if (reset_samples == 0) begin
        xcheck_tb.ram_gates_in_reset++;
      end
      reset_samples++;
    end
  end

endmodule
