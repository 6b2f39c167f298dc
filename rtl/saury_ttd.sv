// Saury-TTD quadrant slice: four steered converter lanes, beam adder and delay and phase tracking.
module saury_ttd (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [15:0] rx_data0,
  input  logic [15:0] rx_data1,
  input  logic [15:0] rx_data2,
  input  logic [15:0] rx_data3,
  output logic [23:0] beam_data,
  output logic        beam_valid,
  input  logic        frame_strobe,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import saury_pkg::*;

  // RESETS
  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic [3:0] rx_rst_sync_n;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  reset_sync u_rx_rst_sync0 (
    .clk       (rx_clk0),
    .rst_n_in  (rx_rst_n0),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n[0])
  );

  reset_sync u_rx_rst_sync1 (
    .clk       (rx_clk1),
    .rst_n_in  (rx_rst_n1),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n[1])
  );

  reset_sync u_rx_rst_sync2 (
    .clk       (rx_clk2),
    .rst_n_in  (rx_rst_n2),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n[2])
  );

  reset_sync u_rx_rst_sync3 (
    .clk       (rx_clk3),
    .rst_n_in  (rx_rst_n3),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n[3])
  );

  // FRAME STROBE
  // Registered at the pin and ignored while the core is in reset
  logic strobe;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= frame_strobe;
    end
  end

  // STEERING LANES
  steer_word_t      applied [4];
  logic [4*16-1:0]  lane_sample;
  logic [3:0]       lane_valid;
  logic [4*16-1:0]  lane_i;
  logic [4*16-1:0]  lane_q;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_down;
  logic [3:0]       lane_fault;
  logic [3:0]       fifo_overflow;
  logic [3:0]       fifo_underflow;
  logic [7:0]       phase_measured;
  logic [3:0]       phase_force;
  logic [7:0]       phase_forced;

  steer_lane u_lane0 (
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_sync_n[0]),
    .rx_data        (rx_data0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .steer          (applied[0]),
    .lane_sample    (lane_sample[15:0]),
    .lane_valid     (lane_valid[0]),
    .out_i          (lane_i[15:0]),
    .out_q          (lane_q[15:0]),
    .out_valid      (lane_out_valid[0]),
    .lane_down      (lane_down[0]),
    .lane_fault     (lane_fault[0]),
    .fifo_overflow  (fifo_overflow[0]),
    .fifo_underflow (fifo_underflow[0]),
    .phase_measured (phase_measured[1:0]),
    .phase_force    (phase_force[0]),
    .phase_forced   (phase_forced[1:0])
  );

  steer_lane u_lane1 (
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_sync_n[1]),
    .rx_data        (rx_data1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .steer          (applied[1]),
    .lane_sample    (lane_sample[31:16]),
    .lane_valid     (lane_valid[1]),
    .out_i          (lane_i[31:16]),
    .out_q          (lane_q[31:16]),
    .out_valid      (lane_out_valid[1]),
    .lane_down      (lane_down[1]),
    .lane_fault     (lane_fault[1]),
    .fifo_overflow  (fifo_overflow[1]),
    .fifo_underflow (fifo_underflow[1]),
    .phase_measured (phase_measured[3:2]),
    .phase_force    (phase_force[1]),
    .phase_forced   (phase_forced[3:2])
  );

  steer_lane u_lane2 (
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_sync_n[2]),
    .rx_data        (rx_data2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .steer          (applied[2]),
    .lane_sample    (lane_sample[47:32]),
    .lane_valid     (lane_valid[2]),
    .out_i          (lane_i[47:32]),
    .out_q          (lane_q[47:32]),
    .out_valid      (lane_out_valid[2]),
    .lane_down      (lane_down[2]),
    .lane_fault     (lane_fault[2]),
    .fifo_overflow  (fifo_overflow[2]),
    .fifo_underflow (fifo_underflow[2]),
    .phase_measured (phase_measured[5:4]),
    .phase_force    (phase_force[2]),
    .phase_forced   (phase_forced[5:4])
  );

  steer_lane u_lane3 (
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_sync_n[3]),
    .rx_data        (rx_data3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .steer          (applied[3]),
    .lane_sample    (lane_sample[63:48]),
    .lane_valid     (lane_valid[3]),
    .out_i          (lane_i[63:48]),
    .out_q          (lane_q[63:48]),
    .out_valid      (lane_out_valid[3]),
    .lane_down      (lane_down[3]),
    .lane_fault     (lane_fault[3]),
    .fifo_overflow  (fifo_overflow[3]),
    .fifo_underflow (fifo_underflow[3]),
    .phase_measured (phase_measured[7:6]),
    .phase_force    (phase_force[3]),
    .phase_forced   (phase_forced[7:6])
  );

  // BEAM ADDER
  beam_adder u_beam_adder (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_valid (lane_out_valid),
    .beam_data  (beam_data),
    .beam_valid (beam_valid)
  );

  // TRACKING
  logic            track_en;
  logic            freeze;
  logic            hold;
  logic [11:0]     ref_delay;
  logic [5:0]      band_lo;
  logic [5:0]      band_hi;
  logic [23:0]     mag_threshold;
  logic [3:0]      delay_shift;
  logic [3:0]      phase_shift;
  logic [3:0]      delay_state_we;
  logic [19:0]     delay_state_wdata;
  logic [3:0]      phase_state_we;
  logic [15:0]     phase_state_wdata;
  logic [4*10-1:0] lane_gain;
  logic [4*20-1:0] delay_state;
  logic [4*16-1:0] phase_state;
  logic [15:0]     void_count;
  logic [15:0]     update_count;
  logic            table_we;
  logic [7:0]      table_waddr;
  logic [4*32-1:0] table_wdata;
  logic [3:0]      table_write_done;
  logic [7:0]      commit_index;
  logic            table_valid;
  logic            snap_req;
  logic [2:0]      snap_sel;
  logic [7:0]      snap_addr;
  logic            snap_ack;
  logic [31:0]     snap_rdata;

  tracker u_tracker (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_en           (scan_en),
    .strobe            (strobe),
    .lane_sample       (lane_sample),
    .lane_valid        (lane_valid),
    .beam_data         (beam_data),
    .beam_valid        (beam_valid),
    .track_en          (track_en),
    .freeze            (freeze),
    .hold              (hold),
    .ref_delay         (ref_delay),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .mag_threshold     (mag_threshold),
    .delay_shift       (delay_shift),
    .phase_shift       (phase_shift),
    .delay_state_we    (delay_state_we),
    .delay_state_wdata (delay_state_wdata),
    .phase_state_we    (phase_state_we),
    .phase_state_wdata (phase_state_wdata),
    .lane_gain         (lane_gain),
    .delay_state       (delay_state),
    .phase_state       (phase_state),
    .void_count        (void_count),
    .update_count      (update_count),
    .table_we          (table_we),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .table_write_done  (table_write_done[0]),
    .commit_index      (commit_index),
    .table_valid       (table_valid),
    .snap_req          (snap_req),
    .snap_sel          (snap_sel),
    .snap_addr         (snap_addr),
    .snap_ack          (snap_ack),
    .snap_rdata        (snap_rdata)
  );

  // STEERING TABLES
  steer_word_t     reset_word;
  logic [3:0]      table_req;
  logic [7:0]      table_raddr;
  logic [3:0]      table_ack;
  logic [4*32-1:0] table_rdata;

  steer_table u_steer_table0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .strobe       (strobe),
    .commit_index (commit_index),
    .table_valid  (table_valid),
    .reset_word   (reset_word),
    .applied      (applied[0]),
    .fit_we       (table_we),
    .fit_addr     (table_waddr),
    .fit_wdata    (table_wdata[31:0]),
    .fit_done     (table_write_done[0]),
    .ring_req     (table_req[0]),
    .ring_addr    (table_raddr),
    .ring_ack     (table_ack[0]),
    .ring_rdata   (table_rdata[31:0])
  );

  steer_table u_steer_table1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .strobe       (strobe),
    .commit_index (commit_index),
    .table_valid  (table_valid),
    .reset_word   (reset_word),
    .applied      (applied[1]),
    .fit_we       (table_we),
    .fit_addr     (table_waddr),
    .fit_wdata    (table_wdata[63:32]),
    .fit_done     (table_write_done[1]),
    .ring_req     (table_req[1]),
    .ring_addr    (table_raddr),
    .ring_ack     (table_ack[1]),
    .ring_rdata   (table_rdata[63:32])
  );

  steer_table u_steer_table2 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .strobe       (strobe),
    .commit_index (commit_index),
    .table_valid  (table_valid),
    .reset_word   (reset_word),
    .applied      (applied[2]),
    .fit_we       (table_we),
    .fit_addr     (table_waddr),
    .fit_wdata    (table_wdata[95:64]),
    .fit_done     (table_write_done[2]),
    .ring_req     (table_req[2]),
    .ring_addr    (table_raddr),
    .ring_ack     (table_ack[2]),
    .ring_rdata   (table_rdata[95:64])
  );

  steer_table u_steer_table3 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .strobe       (strobe),
    .commit_index (commit_index),
    .table_valid  (table_valid),
    .reset_word   (reset_word),
    .applied      (applied[3]),
    .fit_we       (table_we),
    .fit_addr     (table_waddr),
    .fit_wdata    (table_wdata[127:96]),
    .fit_done     (table_write_done[3]),
    .ring_req     (table_req[3]),
    .ring_addr    (table_raddr),
    .ring_ack     (table_ack[3]),
    .ring_rdata   (table_rdata[127:96])
  );

  // REGISTER RING
  logic        csr_req;
  logic        csr_req_write;
  logic [15:0] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic        csr_ack;
  logic [31:0] csr_ack_rdata;
  logic        csr_ack_error;
  logic        ring_drop;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .in_data        (ring_in_data),
    .in_frame       (ring_in_frame),
    .out_data       (ring_out_data),
    .out_frame      (ring_out_frame),
    .core_rst_n     (core_rst_sync_n),
    .req            (csr_req),
    .req_write      (csr_req_write),
    .req_addr       (csr_req_addr),
    .req_wdata      (csr_req_wdata),
    .ack            (csr_ack),
    .ack_rdata      (csr_ack_rdata),
    .ack_error      (csr_ack_error),
    .ring_drop      (ring_drop)
  );

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .req               (csr_req),
    .req_write         (csr_req_write),
    .req_addr          (csr_req_addr),
    .req_wdata         (csr_req_wdata),
    .ack               (csr_ack),
    .ack_rdata         (csr_ack_rdata),
    .ack_error         (csr_ack_error),
    .ring_drop         (ring_drop),
    .lane_down         (lane_down),
    .lane_fault        (lane_fault),
    .fifo_overflow     (fifo_overflow),
    .fifo_underflow    (fifo_underflow),
    .phase_measured    (phase_measured),
    .phase_force       (phase_force),
    .phase_forced      (phase_forced),
    .applied_words     ({applied[3], applied[2], applied[1], applied[0]}),
    .reset_word        (reset_word),
    .track_en          (track_en),
    .freeze            (freeze),
    .hold              (hold),
    .ref_delay         (ref_delay),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .mag_threshold     (mag_threshold),
    .delay_shift       (delay_shift),
    .phase_shift       (phase_shift),
    .delay_state_we    (delay_state_we),
    .delay_state_wdata (delay_state_wdata),
    .phase_state_we    (phase_state_we),
    .phase_state_wdata (phase_state_wdata),
    .lane_gain         (lane_gain),
    .delay_state       (delay_state),
    .phase_state       (phase_state),
    .void_count        (void_count),
    .update_count      (update_count),
    .commit_index      (commit_index),
    .table_valid       (table_valid),
    .table_req         (table_req),
    .table_addr        (table_raddr),
    .table_ack         (table_ack),
    .table_rdata       (table_rdata),
    .snap_req          (snap_req),
    .snap_sel          (snap_sel),
    .snap_addr         (snap_addr),
    .snap_ack          (snap_ack),
    .snap_rdata        (snap_rdata)
  );

  // SCAN
  // Chains are stitched after placement and replace these ties
  assign scan_out = '0;

endmodule
