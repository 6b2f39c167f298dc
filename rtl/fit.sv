// Delay and phase fit of the four lanes, loop filters and the new steering words.
module fit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,             // pulse: correlator accumulators are complete
  input  logic            void_update,       // level during the fit: loops hold this update
  output logic            busy,
  output logic            done,              // pulse: words committed (or update skipped)
  input  logic [3:0]      lane_valid,        // live lane status; fit keeps its own "down this update" record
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
  output logic            acc_rd,            // read of correlator accumulator (lane, bin)
  output logic [1:0]      acc_lane,
  output logic [5:0]      acc_bin,
  input  logic [31:0]     acc_re,            // valid two cycles after acc_rd
  input  logic [31:0]     acc_im,
  output logic            table_we,
  output logic [7:0]      table_waddr,
  output logic [4*32-1:0] table_wdata,
  input  logic            table_write_done,
  output logic [7:0]      commit_index,
  output logic            table_valid,
  output logic [15:0]     update_count
);

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    LOOP,
    WORDS,
    WRITE,
    FINISH
  } step_t;

  step_t      step;
  step_t      step_next;
  logic       begin_fit;
  logic       loop_go;
  logic       loop_finished;
  logic [3:0] phase_valid;
  logic [3:0] word_valid;

  assign begin_fit = step == IDLE && start && !void_update;
  assign loop_go = step == MEASURE && phase_valid == 4'hf;

  always_comb begin
    step_next = step;
    case (step)
      IDLE:    if (start) step_next = void_update ? FINISH : MEASURE;
      MEASURE: if (loop_go) step_next = LOOP;
      LOOP:    if (loop_finished) step_next = WORDS;
      WORDS:   if (word_valid == 4'hf) step_next = WRITE;
      WRITE:   if (table_write_done) step_next = FINISH;
      default: step_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      table_we <= 1'b0;
    end else begin
      step <= step_next;
      busy <= step_next != IDLE;
      done <= step_next == FINISH;
      table_we <= step_next == WRITE;
    end
  end

  // SETTINGS OF THIS FIT
  logic [5:0] first_bin;
  logic [5:0] last_index;   // bins in the band less one, wrapping past bin 63
  logic       hold_loops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bin <= 6'd0;
      last_index <= 6'd0;
      hold_loops <= 1'b0;
    end else if (begin_fit) begin
      first_bin <= band_lo;
      last_index <= band_hi - band_lo;
      hold_loops <= hold;
    end
  end

  // LANE DOWN RECORD
  // A lane holds if it was down since the previous fit began or in the update before.
  logic [3:0] down_seen;
  logic [3:0] down_before;
  logic [3:0] down_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_seen <= 4'd0;
      down_before <= 4'd0;
      down_held <= 4'd0;
    end else if (begin_fit) begin
      down_seen <= 4'd0;
      down_before <= down_seen | ~lane_valid;
      down_held <= down_seen | ~lane_valid | down_before;
    end else begin
      down_seen <= down_seen | ~lane_valid;
    end
  end

  // ACCUMULATOR READS
  // Three passes over the band of every lane: exponent, adjacent-bin products, derotated sum.
  typedef enum logic [1:0] {
    SCAN,
    PAIRS,
    ROTATE,
    ENDED
  } pass_t;

  typedef struct packed {
    logic       valid;
    pass_t      pass;
    logic [1:0] lane;
    logic       first;
    logic       last;
    logic [5:0] bin;
  } item_t;

  pass_t      read_pass;
  logic [1:0] read_lane;
  logic [5:0] read_index;
  logic       read_pause;
  logic       reading;
  logic       lane_end;
  logic       delay_vectors_sent;
  logic [3:0] delay_valid;

  always_comb begin
    case (read_pass)
      SCAN:    reading = 1'b1;
      PAIRS:   reading = !read_pause;
      ROTATE:  reading = delay_vectors_sent && delay_valid[read_lane];
      default: reading = 1'b0;
    endcase
  end

  assign lane_end = read_index == last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pass <= ENDED;
      read_lane <= 2'd0;
      read_index <= 6'd0;
      read_pause <= 1'b0;
    end else if (begin_fit) begin
      read_pass <= SCAN;
      read_lane <= 2'd0;
      read_index <= 6'd0;
      read_pause <= 1'b0;
    end else begin
      // The exponent settles two cycles after the last scan read
      read_pause <= reading && lane_end && read_lane == 2'd3 && read_pass == SCAN;
      if (reading) begin
        read_index <= lane_end ? 6'd0 : read_index + 6'd1;
        if (lane_end) begin
          read_lane <= read_lane + 2'd1;
          if (read_lane == 2'd3) begin
            read_pass <= pass_t'(read_pass + 2'd1);
          end
        end
      end
    end
  end

  // Item tags follow the read to its data
  item_t read_item;
  item_t item_1;
  item_t item_2;
  item_t item_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_item <= '0;
      item_1 <= '0;
      item_2 <= '0;
      item_3 <= '0;
    end else begin
      read_item.valid <= reading;
      read_item.pass <= read_pass;
      read_item.lane <= read_lane;
      read_item.first <= read_index == 6'd0;
      read_item.last <= lane_end;
      read_item.bin <= first_bin + read_index;
      item_1 <= read_item;
      item_2 <= item_1;
      item_3 <= item_2;
    end
  end

  assign acc_rd = read_item.valid;
  assign acc_lane = read_item.lane;
  assign acc_bin = read_item.bin;

  logic signed [31:0] sample_re;
  logic signed [31:0] sample_im;

  always_ff @(posedge clk) begin
    sample_re <= acc_re;
    sample_im <= acc_im;
  end

  // COMMON EXPONENT
  // Bit length of the OR of the one's-complement magnitudes over all lanes and bins, less 15.
  logic [15:0] merged;     // bits 30:15 of the OR, the only ones the exponent needs
  logic [4:0]  exponent;

  function automatic logic [4:0] length_over(input logic [39:0] bits, input int limit);
    length_over = 5'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (bits[bit_index] && bit_index >= limit) begin
        length_over = 5'(bit_index + 1 - limit);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (begin_fit) begin
      merged <= 16'd0;
    end else if (item_3.valid && item_3.pass == SCAN) begin
      merged <= merged | (sample_re[30:15] ^ {16{sample_re[31]}}) | (sample_im[30:15] ^ {16{sample_im[31]}});
    end
  end

  always_ff @(posedge clk) begin
    exponent <= length_over(40'(merged), 0);
  end

  // SCALED BINS
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;
  logic signed [15:0] bin_angle;     // -a f for the derotation, 2^-16 turn
  logic signed [15:0] delay_angle [4];
  logic signed [5:0]  frequency;

  typedef struct packed {
    logic       valid;
    pass_t      pass;
    logic [1:0] lane;
    logic       first;
    logic       last;
  } bin_t;

  bin_t               bin_item;

  assign frequency = item_3.bin;

  always_ff @(posedge clk) begin
    bin_re <= 16'(sample_re >>> exponent);
    bin_im <= 16'(sample_im >>> exponent);
    previous_re <= bin_re;
    previous_im <= bin_im;
    bin_angle <= -(delay_angle[item_3.lane] * frequency);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_item <= '0;
    end else begin
      bin_item <= '{item_3.valid, item_3.pass, item_3.lane, item_3.first, item_3.last};
    end
  end

  // ADJACENT-BIN PRODUCTS
  logic signed [32:0] pair_re;
  logic signed [32:0] pair_im;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       first;
    logic       last;
  } pair_t;

  pair_t              pair_item_1;
  pair_t              pair_item_2;
  pair_t              pair_item;

  conj_mul u_pair (
    .clk  (clk),
    .a_re (bin_re),
    .a_im (bin_im),
    .b_re (previous_re),
    .b_im (previous_im),
    .re   (pair_re),
    .im   (pair_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_item_1 <= '0;
      pair_item_2 <= '0;
      pair_item <= '0;
    end else begin
      pair_item_1 <= '{bin_item.valid && bin_item.pass == PAIRS, bin_item.lane, bin_item.first, bin_item.last};
      pair_item_2 <= pair_item_1;
      pair_item <= pair_item_2;
    end
  end

  // CORDIC
  // Bins of the rotate pass take it first, then waiting vectors, then the words.
  typedef enum logic [1:0] {
    BIN,
    DELAY_VECTOR,
    PHASE_VECTOR,
    WORD
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [1:0] lane;
    logic       first;
    logic       last;
  } cordic_tag_t;

  localparam int CORDIC_TAG_BITS = 6;

  logic               rotating;
  logic               cordic_valid;
  logic               cordic_vector;
  logic signed [21:0] cordic_x;
  logic signed [21:0] cordic_y;
  logic signed [20:0] cordic_z;
  cordic_tag_t        cordic_tag;
  logic               result_valid;
  logic signed [21:0] result_x;
  logic signed [21:0] result_y;
  logic signed [20:0] result_z;
  cordic_tag_t        result_tag;

  logic [3:0]         waiting;       // normalized vectors not yet sent
  logic [1:0]         waiting_lane;
  logic               sending;
  logic signed [19:0] vector_re [4];
  logic signed [19:0] vector_im [4];
  logic [3:0]         vector_phase;  // 1 for a derotated sum, 0 for an adjacent-bin sum

  logic               word_send;
  logic [1:0]         word_send_lane;
  logic [15:0]        word_start;
  logic signed [15:0] word_phase;

  assign rotating = bin_item.valid && bin_item.pass == ROTATE;
  assign sending = !rotating && waiting != 4'd0;

  always_comb begin
    waiting_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (waiting[lane]) begin
        waiting_lane = 2'(lane);
      end
    end
  end

  always_comb begin
    cordic_valid = rotating || sending || word_send;
    cordic_vector = sending;
    if (rotating) begin
      cordic_x = 22'(bin_re);
      cordic_y = 22'(bin_im);
      cordic_z = {bin_angle[15], bin_angle, 4'd0};
      cordic_tag = '{BIN, bin_item.lane, bin_item.first, bin_item.last};
    end else if (sending) begin
      cordic_x = 22'(vector_re[waiting_lane]);
      cordic_y = 22'(vector_im[waiting_lane]);
      cordic_z = 21'sd0;
      cordic_tag = '{vector_phase[waiting_lane] ? PHASE_VECTOR : DELAY_VECTOR, waiting_lane, 1'b0, 1'b0};
    end else begin
      cordic_x = 22'(word_start);
      cordic_y = 22'sd0;
      cordic_z = {word_phase[15], word_phase, 4'd0};
      cordic_tag = '{WORD, word_send_lane, 1'b0, 1'b0};
    end
  end

  cordic #(
    .TAG_BITS (CORDIC_TAG_BITS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cordic_valid),
    .in_vector (cordic_vector),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_z      (cordic_z),
    .in_tag    (cordic_tag),
    .out_valid (result_valid),
    .out_x     (result_x),
    .out_y     (result_y),
    .out_z     (result_z),
    .out_tag   (result_tag)
  );

  // BAND SUMS
  // Pair products arrive from the multiplier in the pairs pass, derotated bins from the CORDIC in the rotate pass.
  logic               pair_term;
  logic               rotated_term;
  logic               term_first;
  logic               term_last;
  logic [1:0]         term_lane;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [39:0] total_re;
  logic signed [39:0] total_im;

  assign pair_term = pair_item.valid;
  assign rotated_term = result_valid && result_tag.kind == BIN;

  always_comb begin
    if (pair_term) begin
      term_first = pair_item.first;
      term_last = pair_item.last;
      term_lane = pair_item.lane;
      // The first bin of a lane has no pair
      term_re = pair_item.first ? 40'sd0 : 40'(pair_re);
      term_im = pair_item.first ? 40'sd0 : 40'(pair_im);
    end else begin
      term_first = result_tag.first;
      term_last = result_tag.last;
      term_lane = result_tag.lane;
      term_re = 40'(result_x);
      term_im = 40'(result_y);
    end
  end

  assign total_re = (term_first ? 40'sd0 : sum_re) + term_re;
  assign total_im = (term_first ? 40'sd0 : sum_im) + term_im;

  always_ff @(posedge clk) begin
    if (pair_term || rotated_term) begin
      sum_re <= total_re;
      sum_im <= total_im;
    end
  end

  // NORMALIZATION
  // Each band sum is shifted to 20 bits before it is vectored.
  logic               sum_valid;
  logic               sum_phase;
  logic [1:0]         sum_lane;
  logic signed [39:0] band_re;
  logic signed [39:0] band_im;
  logic               shift_valid;
  logic               shift_phase;
  logic [1:0]         shift_lane;
  logic [4:0]         shift_amount;
  logic signed [39:0] shift_re;
  logic signed [39:0] shift_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      sum_valid <= (pair_term || rotated_term) && term_last;
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_phase <= rotated_term;
    sum_lane <= term_lane;
    band_re <= total_re;
    band_im <= total_im;
    shift_phase <= sum_phase;
    shift_lane <= sum_lane;
    shift_amount <= length_over((band_re ^ {40{band_re[39]}}) | (band_im ^ {40{band_im[39]}}), 19);
    shift_re <= band_re;
    shift_im <= band_im;
  end

  // Weak-lane limit. A derotated sum of magnitude r counts when r 2^(exponent + shift) >= MAG_THRESHOLD.
  logic signed [24:0] threshold_less;
  logic [5:0]         magnitude_shift;
  logic signed [24:0] threshold [4];

  always_ff @(posedge clk) begin
    threshold_less <= 25'(mag_threshold) - 25'sd1;
  end

  assign magnitude_shift = 6'(exponent) + 6'(shift_amount);

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fit) begin
      waiting <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (shift_valid && shift_lane == 2'(lane)) begin
          waiting[lane] <= 1'b1;
        end else if (sending && waiting_lane == 2'(lane)) begin
          waiting[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (shift_valid && shift_lane == 2'(lane)) begin
        vector_re[lane] <= 20'(shift_re >>> shift_amount);
        vector_im[lane] <= 20'(shift_im >>> shift_amount);
        vector_phase[lane] <= shift_phase;
        threshold[lane] <= threshold_less >>> magnitude_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fit) begin
      delay_vectors_sent <= 1'b0;
    end else if (sending && waiting_lane == 2'd3 && !vector_phase[3]) begin
      delay_vectors_sent <= 1'b1;
    end
  end

  // MEASUREMENTS
  logic signed [15:0] result_angle;
  logic signed [15:0] phase_angle [4];
  logic [3:0]         over_threshold;
  logic [3:0]         active;

  assign result_angle = 16'((result_z + 21'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fit) begin
      delay_valid <= 4'd0;
      phase_valid <= 4'd0;
    end else if (result_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (result_tag.lane == 2'(lane) && result_tag.kind == DELAY_VECTOR) begin
          delay_valid[lane] <= 1'b1;
        end
        if (result_tag.lane == 2'(lane) && result_tag.kind == PHASE_VECTOR) begin
          phase_valid[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (result_valid && result_tag.lane == 2'(lane) && result_tag.kind == DELAY_VECTOR) begin
        delay_angle[lane] <= result_angle;
      end
      if (result_valid && result_tag.lane == 2'(lane) && result_tag.kind == PHASE_VECTOR) begin
        phase_angle[lane] <= result_angle;
        over_threshold[lane] <= 25'(result_x) > threshold[lane];
      end
    end
  end

  assign active = over_threshold & ~down_held & {4{!hold_loops}};

  // LOOPS
  fit_loop u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (begin_fit),
    .go                (loop_go),
    .finished          (loop_finished),
    .delay_angle       ({delay_angle[3], delay_angle[2], delay_angle[1], delay_angle[0]}),
    .phase_angle       ({phase_angle[3], phase_angle[2], phase_angle[1], phase_angle[0]}),
    .active            (active),
    .ref_delay         (ref_delay),
    .delay_shift       (delay_shift),
    .phase_shift       (phase_shift),
    .delay_state_we    (delay_state_we),
    .delay_state_wdata (delay_state_wdata),
    .phase_state_we    (phase_state_we),
    .phase_state_wdata (phase_state_wdata),
    .delay_state       (delay_state),
    .phase_state       (phase_state)
  );

  // STEERING WORDS
  // The start vector is rnd(gain * 39797, 10), the gain over the CORDIC gain in 2^-6 units.
  localparam logic [15:0] GAIN_SCALE = 16'd39797;

  logic        word_request;
  logic [1:0]  word_lane;
  logic        word_picked;
  logic [1:0]  word_picked_lane;
  logic [9:0]  word_gain;
  logic [15:0] word_picked_phase;
  logic [25:0] gain_scaled;
  logic [11:0] word_steer [4];   // {int, mu}
  logic [9:0]  weight_i [4];
  logic [9:0]  weight_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_request <= 1'b0;
      word_lane <= 2'd0;
      word_picked <= 1'b0;
      word_send <= 1'b0;
    end else begin
      word_picked <= word_request;
      word_send <= word_picked;
      if (step == LOOP && loop_finished) begin
        word_request <= 1'b1;
        word_lane <= 2'd0;
      end else if (word_request) begin
        word_request <= word_lane != 2'd3;
        word_lane <= word_lane + 2'd1;
      end
    end
  end

  // Pick the lane's state and gain, then scale the gain
  always_ff @(posedge clk) begin
    if (word_request) begin
      word_picked_lane <= word_lane;
      word_gain <= lane_gain[10*word_lane +: 10];
      word_picked_phase <= phase_state[16*word_lane +: 16];
      word_steer[word_lane] <= delay_state[20*word_lane+8 +: 12];
    end
  end

  assign gain_scaled = 26'(word_gain) * GAIN_SCALE;

  always_ff @(posedge clk) begin
    if (word_picked) begin
      word_send_lane <= word_picked_lane;
      word_start <= 16'((gain_scaled + 26'd512) >> 10);
      word_phase <= word_picked_phase;
    end
  end

  function automatic logic [9:0] weight_of(input logic signed [21:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 22'sd32) >>> 6);
    if (rounded > 17'sd511) begin
      weight_of = 10'h1ff;
    end else if (rounded < -17'sd512) begin
      weight_of = 10'h200;
    end else begin
      weight_of = 10'(rounded);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || begin_fit) begin
      word_valid <= 4'd0;
    end else if (result_valid && result_tag.kind == WORD) begin
      word_valid[result_tag.lane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (result_valid && result_tag.kind == WORD && result_tag.lane == 2'(lane)) begin
        weight_i[lane] <= weight_of(result_x);
        weight_q[lane] <= weight_of(result_y);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign table_wdata[32*lane +: 32] = {word_steer[lane], weight_i[lane], weight_q[lane]};
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_index <= 8'd0;
      table_waddr <= 8'd1;
      table_valid <= 1'b0;
      update_count <= 16'd0;
    end else if (table_we && table_write_done) begin
      commit_index <= table_waddr;
      table_waddr <= table_waddr + 8'd1;
      table_valid <= 1'b1;
      update_count <= update_count + 16'd1;
    end
  end

endmodule
