// Elastic FIFO from one converter clock into core_clk with a release of fixed latency.
module rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] word,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [15:0] sample,          // read straight into the tap register, zero while down
  output logic        sample_valid,    // the sample read in the previous cycle came from the FIFO
  output logic        lane_down,
  output logic        lane_fault,
  output logic        fifo_overflow,
  output logic        fifo_underflow,
  output logic [1:0]  phase_measured,  // {slot, edge}
  input  logic        phase_force,
  input  logic [1:0]  phase_forced     // {slot, edge}
);

  // WRITE SIDE
  logic        core_seen;
  logic        write_run;
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  next_count;
  logic [31:0] store [8];

  sync_2ff u_sync_core_rst (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_run <= 1'b0;
    end else begin
      write_run <= core_seen;
    end
  end

  assign next_count = write_count + 4'd1;

  // The count clears on the edge that stops the writer, so the reader never sees it run on
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !core_seen) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_run) begin
      write_count <= next_count;
      write_gray <= next_count ^ (next_count >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_run) begin
      store[write_count[2:0]] <= word;
    end
  end

  // SYNCHRONIZERS INTO CORE_CLK
  logic       core_clk_n;
  logic [3:0] gray_seen;
  logic       toggle_fall;  // word toggle sampled on falling edges
  logic       run_seen;
  logic       rx_up_seen;

  assign core_clk_n = ~core_clk;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_gray (
    .clk (core_clk),
    .d   (write_gray),
    .q   (gray_seen)
  );

  sync_2ff u_sync_toggle (
    .clk (core_clk_n),
    .d   (write_count[0]),
    .q   (toggle_fall)
  );

  sync_2ff u_sync_run (
    .clk (core_clk),
    .d   (write_run),
    .q   (run_seen)
  );

  sync_2ff u_sync_rx_rst (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_up_seen)
  );

  // TOGGLE SIGHTINGS
  logic [3:0] count_seen;
  logic       rise_last;
  logic       fall_last;
  logic       flip_rise;
  logic       flip_fall;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      count_seen[b] = ^(gray_seen >> b);
    end
  end

  always_ff @(posedge core_clk) begin
    rise_last <= count_seen[0];
    fall_last <= toggle_fall;
  end

  assign flip_rise = count_seen[0] ^ rise_last;
  assign flip_fall = toggle_fall ^ fall_last;

  // RELEASE
  logic armed;          // writer seen stopped, waiting for its first word
  logic counting;
  logic extra_cycle;
  logic reading;
  logic measured_edge;
  logic start;
  logic slot;

  // Without force the release follows the rising sampler, which keeps the latency constant
  assign start = (phase_force && phase_forced[0]) ? flip_fall : flip_rise;
  assign slot = phase_force && phase_forced[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      counting <= 1'b0;
      extra_cycle <= 1'b0;
      reading <= 1'b0;
      sample_valid <= 1'b0;
      measured_edge <= 1'b0;
    end else begin
      sample_valid <= reading;
      if (!run_seen || !rx_up_seen) begin
        armed <= 1'b1;
        counting <= 1'b0;
        reading <= 1'b0;
      end else begin
        if (flip_rise) begin
          measured_edge <= flip_fall;
        end
        if (armed && start) begin
          armed <= 1'b0;
          counting <= 1'b1;
          extra_cycle <= slot;
        end else if (counting) begin
          extra_cycle <= 1'b0;
          if (!extra_cycle) begin
            counting <= 1'b0;
            reading <= 1'b1;
          end
        end
      end
    end
  end

  assign phase_measured = {1'b0, measured_edge};  // the release without force always takes slot 0
  assign lane_down = !sample_valid;

  // READ POINTER
  logic       odd;
  logic [3:0] read_count;

  always_ff @(posedge core_clk) begin
    if (!reading) begin
      odd <= 1'b0;
      read_count <= '0;
    end else begin
      odd <= !odd;
      if (odd) begin
        read_count <= read_count + 4'd1;
      end
    end
  end

  always_comb begin
    sample = '0;
    if (reading) begin
      sample = odd ? store[read_count[2:0]][31:16] : store[read_count[2:0]][15:0];
    end
  end

  // LEVEL CHECK
  logic [3:0] level;
  logic       under_seen;
  logic       over_seen;

  assign level = count_seen - read_count;

  // Flags wait one cycle for run_seen, because a stopping writer clears its pointer in one step.
  // A lane reset also stops the reader and masks the flags, even when its converter clock has stopped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      under_seen <= 1'b0;
      over_seen <= 1'b0;
      fifo_underflow <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      under_seen <= reading && (level == 4'd0 || level[3]);
      over_seen <= reading && level == 4'd7;
      fifo_underflow <= under_seen && run_seen && rx_up_seen;
      fifo_overflow <= over_seen && run_seen && rx_up_seen;
    end
  end

  // RX RESET SEEN
  logic rx_up_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_up_last <= 1'b0;
      lane_fault <= 1'b0;
    end else begin
      rx_up_last <= rx_up_seen;
      lane_fault <= rx_up_last && !rx_up_seen;
    end
  end

endmodule
