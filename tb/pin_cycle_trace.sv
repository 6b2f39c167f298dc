module pin_cycle_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        frame_strobe,
  input logic [23:0] beam_data,
  input logic        beam_valid,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_frame,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame,
  input logic [3:0]  rx_clk,
  input logic [3:0]  rx_rst_n,
  input logic [63:0] rx_data,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // TRACE FILE
  int file = 0;

  initial begin
    string name;
    if ($value$plusargs("pin_cycle_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "pin_cycle_trace: cannot write %s", name);
      end
    end
  end

  // A value is written when it first differs from the last one written under its name, so the trace
  // holds every change and the first value of every signal.
  string last_value [string];

  function automatic void record(string domain, longint count, realtime stamp, string name, string value);
    if (file == 0) begin
      return;
    end
    if (last_value.exists(name) && last_value[name] == value) begin
      return;
    end
    last_value[name] = value;
    $fwrite(file, "%s %0d %0.3f %s %s\n", domain, count, stamp, name, value);
  endfunction

  // RING CLOCK
  // Inputs are taken at the rising edge, where the node samples them, and the bench drives them at the
  // falling edge. Outputs leave registers at the rising edge and are taken at the falling edge, when
  // they have settled in the netlist as well.
  longint ring_cycle = 0;
  longint ring_sampled = 0;  // last cycle whose outputs are written
  realtime ring_edge = 0.0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge = $realtime;
    record("ring", ring_cycle, ring_edge, "ring_rst_n", $sformatf("%b", ring_rst_n));
    record("ring", ring_cycle, ring_edge, "ring_in_frame", $sformatf("%b", ring_in_frame));
    record("ring", ring_cycle, ring_edge, "ring_in_data", $sformatf("%b", ring_in_data));
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > 0) begin
      record("ring", ring_cycle, ring_edge, "ring_out_frame", $sformatf("%b", ring_out_frame));
      record("ring", ring_cycle, ring_edge, "ring_out_data", $sformatf("%b", ring_out_data));
      ring_sampled = ring_cycle;
    end
  end

  // CORE CLOCK
  // The converter words are too many to write, so each lane folds the word at every edge of its clock
  // into a digest, which is written every 1,024 core cycles. Stimulus that drifts apart is then seen
  // within that many cycles.
  longint core_cycle = 0;
  longint core_sampled = 0;
  logic [63:0] rx_digest [4] = '{64'h0, 64'h0, 64'h0, 64'h0};
  realtime core_edge = 0.0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_edge = $realtime;
    record("core", core_cycle, core_edge, "core_rst_n", $sformatf("%b", core_rst_n));
    record("core", core_cycle, core_edge, "frame_strobe", $sformatf("%b", frame_strobe));
    record("core", core_cycle, core_edge, "scan_en", $sformatf("%b", scan_en));
    record("core", core_cycle, core_edge, "test_mode", $sformatf("%b", test_mode));
    if (core_cycle == 1) begin
      record("time", core_cycle, core_edge, "rx_rst_n", $sformatf("%b", rx_rst_n));
    end
    if (core_cycle % 1024 == 1) begin
      record("core", core_cycle, core_edge, "rx_digest",
             $sformatf("%b", {rx_digest[3] ^ rx_digest[2], rx_digest[1] ^ rx_digest[0]}));
    end
  end

  always @(negedge core_clk) begin
    if (core_cycle > 0) begin
      record("core", core_cycle, core_edge, "beam_valid", $sformatf("%b", beam_valid));
      record("core", core_cycle, core_edge, "beam_data", $sformatf("%b", beam_data));
      record("core", core_cycle, core_edge, "scan_out", $sformatf("%b", scan_out));
      core_sampled = core_cycle;
    end
  end

  // RX RESETS
  // The lane resets follow the rx clocks, so they are written by time, with the core cycle under way. The
  // first value is taken at the first core edge, since a start value may or may not wake the process.
  always @(rx_rst_n) begin
    if (core_cycle > 0) begin
      record("time", core_cycle, $realtime, "rx_rst_n", $sformatf("%b", rx_rst_n));
    end
  end

  // RX DATA
  for (genvar lane = 0; lane < 4; lane++) begin : g_digest
    always @(rx_clk[lane]) begin
      rx_digest[lane] = {rx_digest[lane][62:0], rx_digest[lane][63]} ^ {48'h0, rx_data[16 * lane +: 16]};
    end
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d %0d\n", ring_sampled, core_sampled);
      $fclose(file);
    end
  end

endmodule

bind saury_ttd pin_cycle_trace u_pin_cycle_trace (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .frame_strobe   (frame_strobe),
  .beam_data      (beam_data),
  .beam_valid     (beam_valid),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in_data   (ring_in_data),
  .ring_in_frame  (ring_in_frame),
  .ring_out_data  (ring_out_data),
  .ring_out_frame (ring_out_frame),
  .rx_clk         ({rx_clk3, rx_clk2, rx_clk1, rx_clk0}),
  .rx_rst_n       ({rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0}),
  .rx_data        ({rx_data3, rx_data2, rx_data1, rx_data0}),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_out       (scan_out)
);
