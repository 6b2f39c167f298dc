// Tracking path: snapshots, channelizer, correlator and fit, run once every update.
module tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            strobe,
  input  logic [4*16-1:0] lane_sample,
  input  logic [3:0]      lane_valid,
  input  logic [23:0]     beam_data,
  input  logic            beam_valid,
  input  logic            track_en,
  input  logic            freeze,
  input  logic            hold,
  input  logic [11:0]     ref_delay,
  input  logic [5:0]      band_lo,
  input  logic [5:0]      band_hi,
  input  logic [23:0]     mag_threshold,
  input  logic [3:0]      delay_shift,
  input  logic [3:0]      phase_shift,
  input  logic [3:0]      delay_state_we,
  input  logic [19:0]     delay_state_wdata,
  input  logic [3:0]      phase_state_we,
  input  logic [15:0]     phase_state_wdata,
  input  logic [4*10-1:0] lane_gain,
  output logic [4*20-1:0] delay_state,
  output logic [4*16-1:0] phase_state,
  output logic [15:0]     void_count,
  output logic [15:0]     update_count,
  output logic            table_we,
  output logic [7:0]      table_waddr,
  output logic [4*32-1:0] table_wdata,
  input  logic            table_write_done,
  output logic [7:0]      commit_index,
  output logic            table_valid,
  input  logic            snap_req,
  input  logic [2:0]      snap_sel,
  input  logic [7:0]      snap_addr,
  output logic            snap_ack,
  output logic [31:0]     snap_rdata
);

  // SCHEDULE
  logic         snap_open;
  logic         cap_we;
  logic [7:0]   cap_addr;
  logic         chan_start;
  logic         fit_start;
  logic         fit_hold;
  logic         fit_void;
  logic [4:0]   ring_re;
  logic [7:0]   ring_addr;
  logic [4:0]   ring_grant;
  logic [159:0] snap_word;

  track_ctrl u_track_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .strobe     (strobe),
    .track_en   (track_en),
    .freeze     (freeze),
    .hold       (hold),
    .beam_valid (beam_valid),
    .snap_open  (snap_open),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_start (chan_start),
    .fit_start  (fit_start),
    .fit_hold   (fit_hold),
    .fit_void   (fit_void),
    .void_count (void_count),
    .snap_req   (snap_req),
    .snap_sel   (snap_sel),
    .snap_addr  (snap_addr),
    .snap_ack   (snap_ack),
    .snap_rdata (snap_rdata),
    .ring_re    (ring_re),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant),
    .snap_word  (snap_word)
  );

  // CLOCK GATES
  // Every gate is open while the core is in reset, so synchronous resets behind it take effect
  logic                  snapshot_clk;
  logic                  channelizer_clk;
  logic                  correlator_clk;
  logic                  fit_clk;
  logic                  chan_busy;
  logic [4:0]            chan_re;
  logic                  corr_busy;
  logic                  fit_busy;
  logic                  fit_done;
  logic                  acc_rd;
  logic                  bin_valid;

  clock_gate u_cg_snapshot (
    .clk     (clk),
    .enable  (snap_open | (|chan_re) | ~rst_n),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  clock_gate u_cg_channelizer (
    .clk     (clk),
    .enable  (chan_start | chan_busy | ~rst_n),
    .test_en (test_en),
    .gclk    (channelizer_clk)
  );

  clock_gate u_cg_correlator (
    .clk     (clk),
    .enable  (bin_valid | corr_busy | acc_rd | ~rst_n),
    .test_en (test_en),
    .gclk    (correlator_clk)
  );

  // The fit also keeps its loop state, which the ring can load, and its record of lanes that went down
  clock_gate u_cg_fit (
    .clk     (clk),
    .enable  (fit_start | fit_busy | fit_done | (|delay_state_we) | (|phase_state_we) | ~(&lane_valid) | ~rst_n),
    .test_en (test_en),
    .gclk    (fit_clk)
  );

  // SNAPSHOTS
  logic [7:0] chan_addr;

  snapshot u_snapshot0 (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sample     (lane_sample[15:0]),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_re    (chan_re[0]),
    .chan_addr  (chan_addr),
    .ring_re    (ring_re[0]),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant[0]),
    .rdata      (snap_word[31:0])
  );

  snapshot u_snapshot1 (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sample     (lane_sample[31:16]),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_re    (chan_re[1]),
    .chan_addr  (chan_addr),
    .ring_re    (ring_re[1]),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant[1]),
    .rdata      (snap_word[63:32])
  );

  snapshot u_snapshot2 (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sample     (lane_sample[47:32]),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_re    (chan_re[2]),
    .chan_addr  (chan_addr),
    .ring_re    (ring_re[2]),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant[2]),
    .rdata      (snap_word[95:64])
  );

  snapshot u_snapshot3 (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sample     (lane_sample[63:48]),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_re    (chan_re[3]),
    .chan_addr  (chan_addr),
    .ring_re    (ring_re[3]),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant[3]),
    .rdata      (snap_word[127:96])
  );

  snapshot #(
    .SAMPLE_BITS (12)
  ) u_snapshot4 (
    .clk        (snapshot_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sample     (beam_data),
    .cap_we     (cap_we),
    .cap_addr   (cap_addr),
    .chan_re    (chan_re[4]),
    .chan_addr  (chan_addr),
    .ring_re    (ring_re[4]),
    .ring_addr  (ring_addr),
    .ring_grant (ring_grant[4]),
    .rdata      (snap_word[159:128])
  );

  // CHANNELIZER
  logic [1:0]            bin_lane;
  logic                  bin_first;
  logic [5:0]            bin_addr;
  logic [31:0]           lane_bin;
  logic [31:0]           beam_bin;

  channelizer u_channelizer (
    .clk       (channelizer_clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .start     (chan_start),
    .busy      (chan_busy),
    .snap_re   (chan_re),
    .snap_addr (chan_addr),
    .snap_word (snap_word),
    .bin_valid (bin_valid),
    .bin_lane  (bin_lane),
    .bin_first (bin_first),
    .bin_addr  (bin_addr),
    .lane_bin  (lane_bin),
    .beam_bin  (beam_bin)
  );

  // CORRELATOR
  logic [1:0]  acc_lane;
  logic [5:0]  acc_bin;
  logic [31:0] acc_re;
  logic [31:0] acc_im;

  correlator u_correlator (
    .clk       (correlator_clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .bin_valid (bin_valid),
    .bin_lane  (bin_lane),
    .bin_first (bin_first),
    .bin_addr  (bin_addr),
    .lane_bin  (lane_bin),
    .beam_bin  (beam_bin),
    .busy      (corr_busy),
    .acc_rd    (acc_rd),
    .acc_lane  (acc_lane),
    .acc_bin   (acc_bin),
    .acc_re    (acc_re),
    .acc_im    (acc_im)
  );

  // FIT
  fit u_fit (
    .clk               (fit_clk),
    .rst_n             (rst_n),
    .start             (fit_start),
    .void_update       (fit_void),
    .busy              (fit_busy),
    .done              (fit_done),
    .lane_valid        (lane_valid),
    .hold              (fit_hold),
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
    .acc_rd            (acc_rd),
    .acc_lane          (acc_lane),
    .acc_bin           (acc_bin),
    .acc_re            (acc_re),
    .acc_im            (acc_im),
    .table_we          (table_we),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .table_write_done  (table_write_done),
    .commit_index      (commit_index),
    .table_valid       (table_valid),
    .update_count      (update_count)
  );

endmodule
