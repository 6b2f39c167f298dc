// Polyphase channelizer and 64-point streaming FFT over the snapshots, beam first in every frame.
module channelizer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,     // scan enable, opens the RAMs' clock gates
  input  logic                  start,
  output logic                  busy,
  output logic [4:0]            snap_re,     // one-hot: lanes 0..3, beam 4
  output logic [7:0]            snap_addr,
  input  logic [5*32-1:0]       snap_word,
  output logic                  bin_valid,
  output logic [1:0]            bin_lane,
  output logic                  bin_first,
  output logic [5:0]            bin_addr,
  output logic [31:0]           lane_bin,    // {re, im}
  output logic [31:0]           beam_bin
);

  import channelizer_coef_pkg::*;

  // SIZES
  localparam int COEF_BITS = WINDOW_WIDTH;
  localparam int PART_BITS = COEF_BITS + 4;
  localparam int PROD_BITS = COEF_BITS + 8;
  localparam int SUM_BITS = 20;                    // largest branch sum of magnitudes is 2329
  localparam int INPUT_SHIFT = 8;
  localparam int INPUT_BITS = 12;

  // Widths of I and Q at each butterfly and twiddle input, and at the twiddle outputs
  localparam int BF_BITS [6] = '{12, 13, 14, 15, 15, 16};
  localparam int TW_BITS [2] = '{13, 15};
  localparam int TW_OUT_BITS [2] = '{14, 15};

  // Steps after a snapshot read at which each stage sees its sample, counted modulo 64 by the FFT
  localparam int TWIDDLE_STAGES = 3;
  localparam int AT_BF0 = 71;
  localparam int AT_BF1 = AT_BF0 + 1 + 32;
  localparam int AT_TW1 = AT_BF1 + 1 + 16;
  localparam int AT_BF2 = AT_TW1 + TWIDDLE_STAGES;
  localparam int AT_BF3 = AT_BF2 + 1 + 8;
  localparam int AT_TW2 = AT_BF3 + 1 + 4;
  localparam int AT_BF4 = AT_TW2 + TWIDDLE_STAGES;
  localparam int AT_BF5 = AT_BF4 + 1 + 2;
  localparam int AT_OUT = AT_BF5 + 1 + 1;
  localparam int LAST_STEP = AT_OUT - 128 + 64;   // bins of the last block are out

  localparam int AT_BF [6] = '{AT_BF0, AT_BF1, AT_BF2, AT_BF3, AT_BF4, AT_BF5};
  localparam int AT_TW [2] = '{AT_TW1, AT_TW2};

  // SEQUENCE
  logic       reading;
  logic       draining;
  logic [6:0] step;
  logic [2:0] stream;       // snapshot number, beam 4
  logic [1:0] frame;
  logic       prev_real;    // the block before this one was read
  logic [2:0] prev_stream;
  logic [1:0] prev_frame;

  // Counters are loaded by every start, so only the state bits are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      draining <= 1'b0;
      prev_real <= 1'b0;
    end else if (start) begin
      prev_real <= 1'b0;
      reading <= 1'b1;
    end else begin
      if (&step) begin
        prev_real <= reading;
      end
      if (&step && stream == 3'd3 && frame == 2'd3) begin
        reading <= 1'b0;
        draining <= 1'b1;
      end else if (step == 7'(LAST_STEP)) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
      stream <= 3'd4;
      frame <= '0;
    end else begin
      step <= step + 7'd1;
      if (&step) begin
        if (stream == 3'd4) begin
          stream <= 3'd0;
        end else if (stream == 3'd3) begin
          stream <= 3'd4;
          frame <= frame + 2'd1;
        end else begin
          stream <= stream + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (&step) begin
      prev_stream <= stream;
      prev_frame <= frame;
    end
  end

  assign busy = reading | draining;

  // SNAPSHOT READS
  // Step j reads tap {j[6], j[0]} of branch pair j[5:1], so a pair takes taps 0 and 1 in the first half
  // of a block and taps 2 and 3 in the second
  logic [1:0] tap;
  logic [4:0] pair;

  assign tap = {step[6], step[0]};
  assign pair = step[5:1];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      snap_re[s] = reading & (stream == 3'(s));
    end
  end

  assign snap_addr = {3'(frame) + 3'(tap), pair};

  // CONTROL PIPELINE
  logic [6:1] valid_at;
  logic [1:0] tap_at  [1:6];
  logic [4:0] pair_at [1:6];
  logic [4:0] read_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_at <= '0;
    end else begin
      valid_at <= {valid_at[5:1], reading};
    end
  end

  always_ff @(posedge clk) begin
    tap_at[1] <= tap;
    pair_at[1] <= pair;
    for (int i = 2; i <= 6; i++) begin
      tap_at[i] <= tap_at[i-1];
      pair_at[i] <= pair_at[i-1];
    end
    read_sel <= snap_re;
  end

  // SAMPLES AND COEFFICIENTS
  logic [31:0]                  word;
  logic [15:0]                  odd_sample;
  logic signed [COEF_BITS-1:0]  coef_even;
  logic signed [COEF_BITS-1:0]  coef_odd;

  always_ff @(posedge clk) begin
    word <= '0;
    for (int s = 0; s < 5; s++) begin
      if (read_sel[s]) begin
        word <= snap_word[32*s +: 32];
      end
    end
    coef_even <= window_coef({tap_at[1], pair_at[1], 1'b0});
    odd_sample <= word[31:16];
    coef_odd <= window_coef({tap_at[2], pair_at[2], 1'b1});
  end

  // PARTIAL SUMS MEMORY
  // Taps 0 and 1 of each branch are kept here until taps 2 and 3 arrive
  logic                      psum_re;
  logic [5:0]                psum_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]               psum_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      psum_we;
  logic [5:0]                psum_waddr;
  logic [63:0]               psum_wdata;
  logic                      psum_read;
  logic signed [SUM_BITS-1:0] base_re;
  logic signed [SUM_BITS-1:0] base_im;

  assign psum_re = (valid_at[2] & (tap_at[2] == 2'd2)) | (valid_at[3] & (tap_at[3] == 2'd2));
  assign psum_raddr = tap_at[2] == 2'd2 ? {pair_at[2], 1'b0} : {pair_at[3], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_read <= 1'b0;
    end else begin
      psum_read <= psum_re;
    end
  end

  // The first tap of every branch adds zero unless the memory was read for it
  always_ff @(posedge clk) begin
    base_re <= psum_read ? psum_rdata[2*SUM_BITS-1:SUM_BITS] : '0;
    base_im <= psum_read ? psum_rdata[SUM_BITS-1:0] : '0;
  end

  tpram_64x64 u_psum_ram (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (psum_re),
    .raddr (psum_raddr),
    .rdata (psum_rdata),
    .we    (psum_we),
    .waddr (psum_waddr),
    .wdata (psum_wdata)
  );

  // BRANCH FILTERS
  // Even and odd branches run one cycle apart, so one branch sum completes every cycle
  logic signed [7:0]           sample_re [2];
  logic signed [7:0]           sample_im [2];
  logic signed [COEF_BITS-1:0] coef [2];
  logic signed [SUM_BITS-1:0]  acc_re [2];
  logic signed [SUM_BITS-1:0]  acc_im [2];

  assign sample_re[0] = word[15:8];
  assign sample_im[0] = word[7:0];
  assign sample_re[1] = odd_sample[15:8];
  assign sample_im[1] = odd_sample[7:0];
  assign coef[0] = coef_even;
  assign coef[1] = coef_odd;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic signed [PART_BITS-1:0] low_re;
    logic signed [PART_BITS-1:0] low_im;
    logic signed [PART_BITS-1:0] high_re;
    logic signed [PART_BITS-1:0] high_im;
    logic signed [PROD_BITS-1:0] prod_re;
    logic signed [PROD_BITS-1:0] prod_im;

    // multiply by the two nibbles of the sample, then add
    always_ff @(posedge clk) begin
      low_re <= coef[b] * signed'({1'b0, sample_re[b][3:0]});
      low_im <= coef[b] * signed'({1'b0, sample_im[b][3:0]});
      high_re <= coef[b] * signed'(sample_re[b][7:4]);
      high_im <= coef[b] * signed'(sample_im[b][7:4]);
      prod_re <= (PROD_BITS'(high_re) <<< 4) + PROD_BITS'(low_re);
      prod_im <= (PROD_BITS'(high_im) <<< 4) + PROD_BITS'(low_im);
    end

    // accumulate over the two taps of a pass
    always_ff @(posedge clk) begin
      if (tap_at[4+b][0]) begin
        acc_re[b] <= acc_re[b] + SUM_BITS'(prod_re);
        acc_im[b] <= acc_im[b] + SUM_BITS'(prod_im);
      end else begin
        acc_re[b] <= base_re + SUM_BITS'(prod_re);
        acc_im[b] <= base_im + SUM_BITS'(prod_im);
      end
    end
  end

  // BRANCH SUMS
  logic                       even_done;
  logic signed [SUM_BITS-1:0] done_re;
  logic signed [SUM_BITS-1:0] done_im;

  assign even_done = tap_at[5][0];
  assign done_re = even_done ? acc_re[0] : acc_re[1];
  assign done_im = even_done ? acc_im[0] : acc_im[1];

  assign psum_we = even_done ? valid_at[5] & ~tap_at[5][1] : valid_at[6] & ~tap_at[6][1];
  assign psum_waddr = even_done ? {pair_at[5], 1'b0} : {pair_at[6], 1'b1};
  assign psum_wdata = {(64 - 2 * SUM_BITS)'(0), done_re, done_im};

  // The branch sums stay within 12 bits after rounding, so no saturation is needed
  localparam logic signed [SUM_BITS-1:0] INPUT_HALF = 1 << (INPUT_SHIFT - 1);

  logic signed [INPUT_BITS-1:0] input_re;
  logic signed [INPUT_BITS-1:0] input_im;
  logic [31:0]                  fft_in;

  assign input_re = INPUT_BITS'((done_re + INPUT_HALF) >>> INPUT_SHIFT);
  assign input_im = INPUT_BITS'((done_im + INPUT_HALF) >>> INPUT_SHIFT);

  always_ff @(posedge clk) begin
    fft_in <= {16'(input_re), 16'(input_im)};
  end

  // FFT
  // Radix-2^2 single-path delay feedback, natural order in and bit-reversed order out. Stages pass
  // I and Q sign-extended to 16 bits, and every stage takes only its own width.
  logic [31:0] stage_in  [6];
  logic [31:0] stage_out [6];
  logic [31:0] twiddled  [2];

  assign stage_in[0] = fft_in;
  assign stage_in[1] = stage_out[0];
  assign stage_in[2] = twiddled[0];
  assign stage_in[3] = stage_out[2];
  assign stage_in[4] = twiddled[1];
  assign stage_in[5] = stage_out[4];

  for (genvar s = 0; s < 6; s++) begin : g_butterfly
    localparam int SPAN = 32 >> s;
    localparam int LOG_SPAN = 5 - s;
    localparam int W = BF_BITS[s];
    localparam bit HALVE = s % 2 == 1;           // second butterfly of a pair rounds by one bit
    localparam int OUT_W = HALVE ? W : W + 1;
    localparam logic signed [W:0] ROUND = HALVE ? 1 : 0;

    logic [5:0]              position;
    logic                    second;
    logic                    rotate;
    logic                    rotate_next;
    logic signed [W-1:0]     x_re;
    logic signed [W-1:0]     x_im;
    logic signed [OUT_W-1:0] z_re;
    logic signed [OUT_W-1:0] z_im;
    logic signed [W-1:0]     a_re;
    logic signed [W:0]       sum_re;
    logic signed [W:0]       sum_im;
    logic signed [W:0]       dif_re;
    logic signed [W:0]       dif_im;
    logic [2*OUT_W-1:0]      line [SPAN];
    logic [2*OUT_W-1:0]      sum;
    logic [2*OUT_W-1:0]      dif;
    logic signed [OUT_W-1:0] out_re;
    logic signed [OUT_W-1:0] out_im;

    // Decoded one step early
    assign position = 6'(step + 7'd1 - 7'(AT_BF[s]));

    // The second butterfly of a pair takes -j on the last quarter of every block
    if (HALVE) begin : g_rotate
      assign rotate_next = position[LOG_SPAN] & position[LOG_SPAN+1];
    end else begin : g_plain
      assign rotate_next = 1'b0;
    end

    always_ff @(posedge clk) begin
      second <= position[LOG_SPAN];
      rotate <= rotate_next;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    assign x_re = stage_in[s][16 +: W];
    assign x_im = stage_in[s][0 +: W];
    /* verilator lint_on UNUSEDSIGNAL */
    assign {z_re, z_im} = line[SPAN-1];
    assign a_re = rotate ? x_im : x_re;
    assign sum_re = z_re + a_re + ROUND;
    assign dif_re = z_re - a_re + ROUND;
    assign sum_im = rotate ? z_im - x_re + ROUND : z_im + x_im + ROUND;
    assign dif_im = rotate ? z_im + x_re + ROUND : z_im - x_im + ROUND;

    if (HALVE) begin : g_halve
      assign sum = {W'(sum_re >>> 1), W'(sum_im >>> 1)};
      assign dif = {W'(dif_re >>> 1), W'(dif_im >>> 1)};
    end else begin : g_full
      assign sum = {sum_re, sum_im};
      assign dif = {dif_re, dif_im};
    end

    always_ff @(posedge clk) begin
      line[0] <= second ? dif : {OUT_W'(x_re), OUT_W'(x_im)};
      for (int i = 1; i < SPAN; i++) begin
        line[i] <= line[i-1];
      end
      {out_re, out_im} <= second ? sum : line[SPAN-1];
    end

    assign stage_out[s] = {16'(out_re), 16'(out_im)};
  end

  for (genvar t = 0; t < 2; t++) begin : g_twiddle
    localparam int W = TW_BITS[t];
    localparam int PART = W + 4;
    localparam int PROD = W + TWIDDLE_WIDTH;
    localparam int OUT_W = TW_OUT_BITS[t];
    localparam logic signed [PROD:0] HALF = 1 << (TWIDDLE_FRAC_BITS - 1);

    logic [5:0]                      exponent;
    logic signed [TWIDDLE_WIDTH-1:0] w_re;
    logic signed [TWIDDLE_WIDTH-1:0] w_im;
    logic signed [W-1:0]             x_re;
    logic signed [W-1:0]             x_im;
    logic signed [PART-1:0]          part [4][3];
    logic signed [PROD-1:0]          prod [4];
    logic signed [PROD:0]            out_re;
    logic signed [PROD:0]            out_im;
    logic signed [OUT_W-1:0]         result_re;
    logic signed [OUT_W-1:0]         result_im;

    // Looked up one step early, so the factor is registered beside its sample
    if (t == 0) begin : g_size64
      logic [5:0] position;
      assign position = 6'(step + 7'd1 - 7'(AT_TW[t]));
      assign exponent = position[3:0] * {position[4], position[5]};
    end else begin : g_size16
      logic [3:0] position;
      assign position = 4'(step + 7'd1 - 7'(AT_TW[t]));
      assign exponent = {4'(position[1:0]) * 4'({position[2], position[3]}), 2'b00};
    end

    always_ff @(posedge clk) begin
      {w_re, w_im} <= twiddle(exponent);
    end

    /* verilator lint_off UNUSEDSIGNAL */
    assign x_re = stage_out[2*t+1][16 +: W];
    assign x_im = stage_out[2*t+1][0 +: W];
    /* verilator lint_on UNUSEDSIGNAL */

    // Products re re, im im, re im and im re, each from the three nibbles of the factor
    for (genvar m = 0; m < 4; m++) begin : g_product
      logic signed [W-1:0]             sample;
      logic signed [TWIDDLE_WIDTH-1:0] factor;

      assign sample = (m == 0 || m == 2) ? x_re : x_im;
      assign factor = (m == 0 || m == 3) ? w_re : w_im;

      always_ff @(posedge clk) begin
        part[m][0] <= sample * signed'({1'b0, factor[3:0]});
        part[m][1] <= sample * signed'({1'b0, factor[7:4]});
        part[m][2] <= sample * signed'(factor[11:8]);
        prod[m] <= (PROD'(part[m][2]) <<< 8) + (PROD'(part[m][1]) <<< 4) + PROD'(part[m][0]);
      end
    end

    always_ff @(posedge clk) begin
      result_re <= OUT_W'(out_re >>> TWIDDLE_FRAC_BITS);
      result_im <= OUT_W'(out_im >>> TWIDDLE_FRAC_BITS);
    end

    assign out_re = prod[0] - prod[1] + HALF;
    assign out_im = prod[2] + prod[3] + HALF;
    assign twiddled[t] = {16'(result_re), 16'(result_im)};
  end

  // BIN OUTPUT
  // Bins of a block leave the FFT during the next block, at steps 18 to 81
  logic [6:0]  out_step;
  logic [6:0]  read_step;
  logic        beam_block;
  logic        bin_re;
  logic        bin_we;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bin_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign out_step = step - 7'(AT_OUT - 128);
  assign read_step = out_step + 7'd1;
  assign beam_block = prev_stream[2];
  assign bin_we = prev_real & beam_block & ~out_step[6];
  assign bin_re = prev_real & ~beam_block & ~read_step[6];

  tpram_64x64 u_bin_ram (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (bin_re),
    .raddr (read_step[5:0]),
    .rdata (bin_rdata),
    .we    (bin_we),
    .waddr (out_step[5:0]),
    .wdata ({32'd0, stage_out[5]})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= prev_real & ~beam_block & ~out_step[6];
    end
  end

  always_ff @(posedge clk) begin
    bin_lane <= prev_stream[1:0];
    bin_first <= prev_frame == 2'd0;
    bin_addr <= out_step[5:0];
    lane_bin <= stage_out[5];
    beam_bin <= bin_rdata[31:0];
  end

endmodule
