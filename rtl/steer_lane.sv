// One converter lane: DDR capture, crossing into core_clk, integer and fractional delay, complex weight.
module steer_lane
  import saury_pkg::*;
(
  input  logic               rx_clk,
  input  logic               rx_rst_n,        // synchronized to rx_clk
  input  logic [15:0]        rx_data,
  input  logic               core_clk,
  input  logic               core_rst_n,      // synchronized to core_clk
  input  steer_word_t        steer,           // word the lane applies from now on
  output logic [15:0]        lane_sample,     // sample as received, zero while down
  output logic               lane_valid,      // released and not down
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic               lane_down,
  output logic               lane_fault,      // pulse: rx reset seen
  output logic               fifo_overflow,   // pulse
  output logic               fifo_underflow,  // pulse
  output logic [1:0]         phase_measured,  // {slot, edge}
  input  logic               phase_force,
  input  logic [1:0]         phase_forced     // {slot, edge}
);

  // CAPTURE
  logic [31:0] word;

  rx_capture u_rx_capture (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .word    (word)
  );

  // CROSSING
  logic [15:0] sample;

  rx_fifo u_rx_fifo (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .word           (word),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sample         (sample),
    .sample_valid   (lane_valid),
    .lane_down      (lane_down),
    .lane_fault     (lane_fault),
    .fifo_overflow  (fifo_overflow),
    .fifo_underflow (fifo_underflow),
    .phase_measured (phase_measured),
    .phase_force    (phase_force),
    .phase_forced   (phase_forced)
  );

  // INTEGER DELAY
  logic [FARROW_TAPS*16-1:0] window;
  logic [8:0]                mu;
  logic [19:0]               weight;

  int_delay u_int_delay (
    .clk         (core_clk),
    .sample      (sample),
    .steer       (steer),
    .lane_sample (lane_sample),
    .window      (window),
    .mu          (mu),
    .weight      (weight)
  );

  // FRACTIONAL DELAY
  logic signed [14:0] y_i;
  logic signed [14:0] y_q;
  logic [19:0]        weight_late;

  farrow u_farrow (
    .clk        (core_clk),
    .window     (window),
    .mu         (mu),
    .weight     (weight),
    .y_i        (y_i),
    .y_q        (y_q),
    .weight_out (weight_late)
  );

  // WEIGHT
  weight_mul u_weight_mul (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .y_i       (y_i),
    .y_q       (y_q),
    .weight    (weight_late),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_valid (out_valid)
  );

endmodule
