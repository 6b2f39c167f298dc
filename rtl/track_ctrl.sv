// Update schedule of the tracking path, capture control and ring reads of the snapshots.
module track_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            strobe,
  input  logic            track_en,
  input  logic            freeze,
  input  logic            hold,
  input  logic            beam_valid,
  output logic            snap_open,    // snapshot clock needed for capture or a ring read
  output logic            cap_we,
  output logic [7:0]      cap_addr,
  output logic            chan_start,
  output logic            fit_start,
  output logic            fit_hold,
  output logic            fit_void,
  output logic [15:0]     void_count,
  input  logic            snap_req,
  input  logic [2:0]      snap_sel,
  input  logic [7:0]      snap_addr,
  output logic            snap_ack,
  output logic [31:0]     snap_rdata,
  output logic [4:0]      ring_re,
  output logic [7:0]      ring_addr,
  input  logic [4:0]      ring_grant,
  input  logic [5*32-1:0] snap_word
);

  // SCHEDULE
  localparam logic [11:0] RESTART = 12'd4065;     // capture starts 32 cycles after the strobe
  localparam logic [11:0] CHAN_START = 12'd512;
  localparam logic [11:0] FIT_START = 12'd3160;

  logic [11:0] sched;
  logic        update_on;
  logic        capturing;
  logic        lead_in;
  logic        restart;

  // A strobe in the lead-in would reach the beam during capture, so it restarts the schedule too
  assign capturing = update_on & (sched[11:9] == 3'd0);
  assign lead_in = sched >= RESTART;
  assign restart = strobe & (capturing | lead_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched <= RESTART;
      update_on <= 1'b0;
    end else begin
      if (restart) begin
        sched <= RESTART;
      end else begin
        sched <= sched + 12'd1;
      end
      if (&sched) begin
        update_on <= track_en;
      end
    end
  end

  // UNIT STARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_start <= 1'b0;
      fit_start <= 1'b0;
    end else begin
      chan_start <= update_on & (sched == CHAN_START - 12'd1);
      fit_start <= update_on & (sched == FIT_START - 12'd1);
    end
  end

  // CAPTURE
  // A word is written in the cycle after its odd sample reaches the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_we <= 1'b0;
    end else begin
      cap_we <= capturing & sched[0] & ~freeze;
    end
  end

  always_ff @(posedge clk) begin
    cap_addr <= sched[8:1];
  end

  // VOID AND HOLD
  // An update whose capture was cut by freeze or saw no beam leaves the loops alone
  logic cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      void_count <= '0;
      cut <= 1'b0;
    end else begin
      if (strobe && capturing && !(&void_count)) begin
        void_count <= void_count + 16'd1;
      end
      cut <= (cut & ~(&sched)) | (capturing & (freeze | ~beam_valid));
    end
  end

  assign fit_hold = hold | freeze;
  assign fit_void = cut;

  // RING READS
  // The request stays high up to the cycle of snap_ack, and a request in any later cycle is a new read
  logic        ring_wait;
  logic        ring_data;
  logic        accept;
  logic [2:0]  ring_sel;
  logic [31:0] answer;

  assign accept = snap_req & ~ring_wait & ~ring_data & ~snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait <= 1'b0;
      ring_data <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      ring_wait <= (ring_wait & ~(|ring_grant)) | accept;
      ring_data <= ring_wait & (|ring_grant);
      snap_ack <= ring_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ring_sel <= snap_sel;
      ring_addr <= snap_addr;
    end
  end

  always_comb begin
    answer = '0;
    for (int s = 0; s < 5; s++) begin
      ring_re[s] = ring_wait & (ring_sel == 3'(s));
      answer = answer | ({32{ring_data & (ring_sel == 3'(s))}} & snap_word[32*s +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    snap_rdata <= answer;
  end

  assign snap_open = capturing | (update_on & (sched == 12'd512)) | ring_wait;

endmodule
