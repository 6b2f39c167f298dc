module pin_trace (
  input logic [23:0] beam_data,
  input logic        beam_valid,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame,
  input logic [15:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // TRACE FILE
  int file = 0;

  initial begin
    string name;
    if ($value$plusargs("pin_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "pin_trace: cannot write %s", name);
      end
    end
  end

  // SETTLED VALUES
  // A time step is written only once a later one begins, with the values it ended on. The order in which
  // the ports change inside one step, and any pulse that ends in the same step, then stay out of the trace.
  realtime step_time = 0.0;
  bit step_open = 1'b0;
  logic [23:0] step_beam_data;
  logic        step_beam_valid;
  logic [7:0]  step_ring_out_data;
  logic        step_ring_out_frame;
  logic [15:0] step_scan_out;

  logic [23:0] last_beam_data;
  logic        last_beam_valid;
  logic [7:0]  last_ring_out_data;
  logic        last_ring_out_frame;
  logic [15:0] last_scan_out;
  bit written = 1'b0;

  function automatic void write_step();
    if (file == 0 || !step_open) begin
      return;
    end
    if (!written || step_beam_data !== last_beam_data) begin
      $fwrite(file, "%0.3f beam_data %h\n", step_time, step_beam_data);
    end
    if (!written || step_beam_valid !== last_beam_valid) begin
      $fwrite(file, "%0.3f beam_valid %b\n", step_time, step_beam_valid);
    end
    if (!written || step_ring_out_data !== last_ring_out_data) begin
      $fwrite(file, "%0.3f ring_out_data %h\n", step_time, step_ring_out_data);
    end
    if (!written || step_ring_out_frame !== last_ring_out_frame) begin
      $fwrite(file, "%0.3f ring_out_frame %b\n", step_time, step_ring_out_frame);
    end
    if (!written || step_scan_out !== last_scan_out) begin
      $fwrite(file, "%0.3f scan_out %h\n", step_time, step_scan_out);
    end
    last_beam_data = step_beam_data;
    last_beam_valid = step_beam_valid;
    last_ring_out_data = step_ring_out_data;
    last_ring_out_frame = step_ring_out_frame;
    last_scan_out = step_scan_out;
    written = 1'b1;
  endfunction

  always @(beam_data or beam_valid or ring_out_data or ring_out_frame or scan_out) begin
    if (step_open && $realtime != step_time) begin
      write_step();
    end
    step_time = $realtime;
    step_open = 1'b1;
    step_beam_data = beam_data;
    step_beam_valid = beam_valid;
    step_ring_out_data = ring_out_data;
    step_ring_out_frame = ring_out_frame;
    step_scan_out = scan_out;
  end

  final begin
    write_step();
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind saury_ttd pin_trace u_pin_trace (
  .beam_data      (beam_data),
  .beam_valid     (beam_valid),
  .ring_out_data  (ring_out_data),
  .ring_out_frame (ring_out_frame),
  .scan_out       (scan_out)
);
