// Unit testbench of the fit, with the correlator accumulators taken from a table.
module fit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int UPDATE_LIMIT = 2000;             // cycles from start to done
  localparam logic [11:0] REF_DELAY = 12'h600;
  localparam logic [5:0] BAND_LO = 6'd48;
  localparam logic [5:0] BAND_HI = 6'd15;
  localparam int BAND_BINS = 32;
  localparam logic [23:0] MAG_THRESHOLD = 24'h100;
  localparam logic [3:0] LOOP_SHIFT = 4'd2;
  localparam logic [9:0] GAIN = 10'd256;
  localparam logic [31:0] IDLE_VALUE = 32'h5a5a_a5a5;  // between answers, so a read taken a cycle off is seen
  localparam real PI = 3.14159265358979;
  localparam real MAGNITUDE = 1048576.0;
  localparam real DELAY_TOLERANCE = 64.0;         // 2^-17 sample
  localparam real PHASE_TOLERANCE = 4.0;          // 2^-16 turn

  // Lanes of a clear linear phase: turns a bin, turns at bin 0, magnitude over MAGNITUDE
  localparam real LANE_SLOPE [4] = '{0.010, -0.015, 0.005, -0.020};
  localparam real LANE_PHASE [4] = '{0.10, 0.35, -0.20, 0.05};
  localparam real LANE_SCALE [4] = '{1.0, 0.8, 1.2, 0.9};

  // Start of the runs that are compared with a reference
  localparam logic [19:0] START_DELAY [4] = '{20'h5_4000, 20'h6_8000, 20'h7_1000, 20'h4_c000};
  localparam logic [15:0] START_PHASE [4] = '{16'h1000, 16'he000, 16'h4000, 16'h9000};

  // CLOCK
  logic   clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FIT
  logic            rst_n;
  logic            start;
  logic            void_update;
  logic            busy;
  logic            done;
  logic [3:0]      lane_valid;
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
  logic            acc_rd;
  logic [1:0]      acc_lane;
  logic [5:0]      acc_bin;
  logic [31:0]     acc_re;
  logic [31:0]     acc_im;
  logic            table_we;
  logic [7:0]      table_waddr;
  logic [4*32-1:0] table_wdata;
  logic            table_write_done;
  logic [7:0]      commit_index;
  logic            table_valid;
  logic [15:0]     update_count;
  logic [3:0]      lane_tracked;

  fit u_fit (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .void_update       (void_update),
    .busy              (busy),
    .done              (done),
    .lane_valid        (lane_valid),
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
    .update_count      (update_count),
    .lane_tracked      (lane_tracked)
  );

  // ACCUMULATOR PORT
  logic signed [31:0] accumulator_re [4][64];
  logic signed [31:0] accumulator_im [4][64];
  logic               answer;
  logic [1:0]         answer_lane;
  logic [5:0]         answer_bin;

  always_ff @(posedge clk) begin
    answer <= acc_rd;
    answer_lane <= acc_lane;
    answer_bin <= acc_bin;
    acc_re <= answer ? accumulator_re[answer_lane][answer_bin] : IDLE_VALUE;
    acc_im <= answer ? accumulator_im[answer_lane][answer_bin] : IDLE_VALUE;
  end

  // STEERING TABLE PORT
  // A strobe takes the port ahead of the fit write, as in the steering table.
  logic table_strobe;

  assign table_write_done = table_we && !table_strobe;

  // CHECKS
  int    errors = 0;
  string test_name = "none";

  function automatic void fail(string check, string message);
    errors++;
    $display("FAIL %s %s: %s", test_name, check, message);
  endfunction

  function automatic logic [19:0] delay_of(int lane);
    return delay_state[20*lane +: 20];
  endfunction

  function automatic logic [15:0] phase_of(int lane);
    return phase_state[16*lane +: 16];
  endfunction

  // TABLE CONTENTS
  function automatic int frequency_of(int bin);
    return bin < 32 ? bin : bin - 64;
  endfunction

  task automatic fill_slope(int lane);
    real angle;
    real magnitude;

    magnitude = MAGNITUDE * LANE_SCALE[lane];
    for (int bin = 0; bin < 64; bin++) begin
      angle = 2.0 * PI * (LANE_PHASE[lane] + LANE_SLOPE[lane] * frequency_of(bin));
      accumulator_re[lane][bin] = 32'($rtoi(magnitude * $cos(angle)));
      accumulator_im[lane][bin] = 32'($rtoi(magnitude * $sin(angle)));
    end
  endtask

  task automatic fill_zero(int lane);
    for (int bin = 0; bin < 64; bin++) begin
      accumulator_re[lane][bin] = 32'sd0;
      accumulator_im[lane][bin] = 32'sd0;
    end
  endtask

  // Odd frequencies are zero, so every adjacent-bin product is zero. Bin 0 outweighs the other
  // even bins together (15 of them at 1/32), so the derotated sum is far from zero at any angle.
  task automatic fill_alternate(int lane);
    real angle;
    real magnitude;

    for (int bin = 0; bin < 64; bin++) begin
      magnitude = frequency_of(bin) == 0 ? MAGNITUDE : MAGNITUDE / 32.0;
      angle = 2.0 * PI * 0.07 * frequency_of(bin);
      if (frequency_of(bin) % 2 == 0) begin
        accumulator_re[lane][bin] = 32'($rtoi(magnitude * $cos(angle)));
        accumulator_im[lane][bin] = 32'($rtoi(magnitude * $sin(angle)));
      end else begin
        accumulator_re[lane][bin] = 32'sd0;
        accumulator_im[lane][bin] = 32'sd0;
      end
    end
  endtask

  // Common exponent of the band over the four lanes
  function automatic int common_exponent();
    logic [31:0] merged;
    logic [5:0]  bin;
    int          length;

    merged = 32'd0;
    for (int index = 0; index <= int'(6'(band_hi - band_lo)); index++) begin
      bin = 6'(band_lo + index);
      for (int lane = 0; lane < 4; lane++) begin
        merged |= accumulator_re[lane][bin][31] ? ~accumulator_re[lane][bin] : accumulator_re[lane][bin];
        merged |= accumulator_im[lane][bin][31] ? ~accumulator_im[lane][bin] : accumulator_im[lane][bin];
      end
    end
    length = 0;
    for (int position = 0; position < 32; position++) begin
      if (merged[position]) begin
        length = position + 1;
      end
    end
    return length > 15 ? length - 15 : 0;
  endfunction

  // Only bins 0 and 1 are nonzero, with scaled values (2, -1) and (-3, 2). Their product gives an
  // adjacent-bin sum of (-8, 1), and at this size the CORDIC rounds both derotated bins to (3, 0) and
  // (-3, 0), so the derotated sum is exactly zero. The exponent is set by the other lanes.
  task automatic fill_rotated_zero(int lane);
    int shift;

    fill_zero(lane);
    shift = common_exponent();
    accumulator_re[lane][0] = 32'sd2 <<< shift;
    accumulator_im[lane][0] = -32'sd1 <<< shift;
    accumulator_re[lane][1] = -32'sd3 <<< shift;
    accumulator_im[lane][1] = 32'sd2 <<< shift;
    if (common_exponent() != shift) begin
      fail("construction", $sformatf("lane %0d moved the common exponent from %0d", lane, shift));
    end
  endtask

  // CONTROL
  task automatic reset_fit(logic [3:0] valid, logic [23:0] threshold);
    @(negedge clk);
    rst_n = 1'b0;
    start = 1'b0;
    void_update = 1'b0;
    lane_valid = valid;
    hold = 1'b0;
    ref_delay = REF_DELAY;
    band_lo = BAND_LO;
    band_hi = BAND_HI;
    mag_threshold = threshold;
    delay_shift = LOOP_SHIFT;
    phase_shift = LOOP_SHIFT;
    delay_state_we = 4'd0;
    delay_state_wdata = 20'd0;
    phase_state_we = 4'd0;
    phase_state_wdata = 16'd0;
    lane_gain = {4{GAIN}};
    table_strobe = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic load_states();
    for (int lane = 0; lane < 4; lane++) begin
      delay_state_we = 4'(1 << lane);
      delay_state_wdata = START_DELAY[lane];
      phase_state_we = 4'(1 << lane);
      phase_state_wdata = START_PHASE[lane];
      @(negedge clk);
    end
    delay_state_we = 4'd0;
    phase_state_we = 4'd0;
    @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (delay_of(lane) != START_DELAY[lane] || phase_of(lane) != START_PHASE[lane]) begin
        fail("load", $sformatf("lane %0d holds %h %h after the load of %h %h", lane, delay_of(lane),
             phase_of(lane), START_DELAY[lane], START_PHASE[lane]));
      end
    end
  endtask

  // ONE UPDATE
  // Inputs change and outputs are sampled at the falling edge. The duration counts from the cycle
  // in which start is high to the cycle in which done is high.
  logic [19:0] delay_before [4];
  logic [15:0] phase_before [4];
  logic [19:0] delay_after [4];
  logic [15:0] phase_after [4];
  logic [3:0]  delay_touched;    // lanes whose state changed at any time in the update
  logic [3:0]  phase_touched;
  logic [31:0] words [4];
  logic [3:0]  tracked;
  int          duration;
  bit          finished;

  task automatic run_update(bit strobe_in_write);
    longint begin_cycle;
    bit     strobed;

    for (int lane = 0; lane < 4; lane++) begin
      delay_before[lane] = delay_of(lane);
      phase_before[lane] = phase_of(lane);
      words[lane] = 32'hx;
    end
    delay_touched = 4'd0;
    phase_touched = 4'd0;
    strobed = 1'b0;
    finished = 1'b0;

    start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    while (cycle - begin_cycle <= UPDATE_LIMIT) begin
      table_strobe = strobe_in_write && table_we && !strobed;
      strobed = strobed || table_strobe;
      if (table_we && table_write_done) begin
        for (int lane = 0; lane < 4; lane++) begin
          words[lane] = table_wdata[32*lane +: 32];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        delay_touched[lane] = delay_touched[lane] || delay_of(lane) != delay_before[lane];
        phase_touched[lane] = phase_touched[lane] || phase_of(lane) != phase_before[lane];
      end
      if (done) begin
        finished = 1'b1;
        break;
      end
      @(negedge clk);
    end

    duration = int'(cycle - begin_cycle);
    if (!finished) begin
      fail("done", $sformatf("no done pulse within %0d cycles of the start", UPDATE_LIMIT));
    end
    tracked = lane_tracked;
    for (int lane = 0; lane < 4; lane++) begin
      delay_after[lane] = delay_of(lane);
      phase_after[lane] = phase_of(lane);
    end
    table_strobe = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // COMMON CHECKS
  task automatic expect_tracked(string check, int update, logic [3:0] expected);
    if (tracked !== expected) begin
      fail(check, $sformatf("update %0d lane_tracked %b, expected %b", update, tracked, expected));
    end
  endtask

  task automatic expect_moved(string check, int update, logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && delay_after[lane] == delay_before[lane]) begin
        fail(check, $sformatf("update %0d lane %0d delay state stayed at %h", update, lane, delay_after[lane]));
      end
      if (lanes[lane] && phase_after[lane] == phase_before[lane]) begin
        fail(check, $sformatf("update %0d lane %0d phase state stayed at %h", update, lane, phase_after[lane]));
      end
    end
  endtask

  task automatic expect_held(int update, logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && delay_touched[lane]) begin
        fail("delay_held", $sformatf("update %0d lane %0d delay state moved from %h to %h", update, lane,
             delay_before[lane], delay_after[lane]));
      end
      if (lanes[lane] && phase_touched[lane]) begin
        fail("phase_held", $sformatf("update %0d lane %0d phase state moved from %h to %h", update, lane,
             phase_before[lane], phase_after[lane]));
      end
    end
  endtask

  // LOOP STEPS OF FOUR SLOPE LANES
  // The measured delay of a lane is the negated slope in 2^-16 turn a bin and its phase that of bin 0,
  // so the new states follow from the loop rules within the tolerances.
  function automatic real wrap_turn(real value);
    return value - $floor(value + 0.5);
  endfunction

  task automatic check_steps(int update);
    real mean_delay;
    real mean_offset;
    real measured;
    real target;
    real expected;
    real difference;
    real offset [4];

    mean_delay = 0.0;
    mean_offset = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      mean_delay += -LANE_SLOPE[lane] * 65536.0 / 4.0;
      offset[lane] = wrap_turn(LANE_PHASE[lane] - LANE_PHASE[0]);
      mean_offset += offset[lane] / 4.0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      measured = -LANE_SLOPE[lane] * 65536.0;
      target = real'(REF_DELAY) * 256.0 - (measured - mean_delay) * 128.0;
      expected = real'(delay_before[lane]) + $floor((target - real'(delay_before[lane])) / real'(1 << LOOP_SHIFT));
      difference = real'(delay_after[lane]) - expected;
      if (difference > DELAY_TOLERANCE || difference < -DELAY_TOLERANCE) begin
        fail("delay_step", $sformatf("update %0d lane %0d delay state %h, expected about %h", update, lane,
             delay_after[lane], $rtoi(expected)));
      end

      target = wrap_turn(mean_offset - offset[lane]) * 65536.0;
      expected = real'(phase_before[lane]) +
                 $floor(wrap_turn((target - real'(phase_before[lane])) / 65536.0) * 65536.0 / real'(1 << LOOP_SHIFT));
      difference = wrap_turn((real'(phase_after[lane]) - expected) / 65536.0) * 65536.0;
      if (difference > PHASE_TOLERANCE || difference < -PHASE_TOLERANCE) begin
        fail("phase_step", $sformatf("update %0d lane %0d phase state %h, expected about %h", update, lane,
             phase_after[lane], 16'($rtoi(expected))));
      end
    end
  endtask

  // NORMAL TRACKING
  task automatic test_normal();
    test_name = "normal";
    reset_fit(4'hf, MAG_THRESHOLD);
    for (int lane = 0; lane < 4; lane++) begin
      fill_slope(lane);
    end

    // The second write waits one cycle behind a strobe
    for (int update = 1; update <= 3; update++) begin
      run_update(update == 2);
      expect_tracked("tracked", update, 4'b1111);
      expect_moved("moved", update, 4'b1111);
      check_steps(update);
      if (duration != 12 * BAND_BINS + 96 + (update == 2 ? 1 : 0)) begin
        fail("duration", $sformatf("update %0d took %0d cycles", update, duration));
      end
      if (commit_index != 8'(update) || update_count != 16'(update) || !table_valid) begin
        fail("commit", $sformatf("update %0d commit_index %0d update_count %0d table_valid %b", update,
             commit_index, update_count, table_valid));
      end
    end
  endtask

  // BAND OF ONE BIN
  task automatic test_one_bin();
    logic [31:0] last_words [4];

    test_name = "one_bin";
    reset_fit(4'hf, MAG_THRESHOLD);
    for (int lane = 0; lane < 4; lane++) begin
      fill_slope(lane);
    end

    for (int update = 1; update <= 2; update++) begin
      run_update(1'b0);
      expect_tracked("wide_tracked", update, 4'b1111);
      expect_moved("wide_moved", update, 4'b1111);
    end
    last_words = words;

    band_lo = 6'd63;
    band_hi = 6'd63;
    for (int update = 3; update <= 4; update++) begin
      run_update(1'b0);
      expect_tracked("tracked", update, 4'b0000);
      expect_held(update, 4'b1111);
      if (commit_index != 8'(update)) begin
        fail("commit", $sformatf("update %0d commit_index %0d", update, commit_index));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (words[lane] !== last_words[lane]) begin
          fail("words", $sformatf("update %0d lane %0d word %h, expected %h as before", update, lane, words[lane],
               last_words[lane]));
        end
      end
    end
  endtask

  // LANE 2 WEAK AGAINST LANE 2 DOWN
  // Both runs start from the same loaded states and accumulators at MAG_THRESHOLD 0. Lane 2 is weak in
  // the first and down in the reference, so every state and word must be the same in both.
  localparam int COMPARED_UPDATES = 3;

  logic [19:0] reference_delay [COMPARED_UPDATES][4];
  logic [15:0] reference_phase [COMPARED_UPDATES][4];
  logic [31:0] reference_words [COMPARED_UPDATES][4];

  typedef enum {
    WEAK_ZERO,
    WEAK_PAIRS,
    WEAK_ROTATED
  } weak_t;

  task automatic fill_weak_case(weak_t weak_case);
    for (int lane = 0; lane < 4; lane++) begin
      fill_slope(lane);
    end
    case (weak_case)
      WEAK_ZERO:  fill_zero(2);
      WEAK_PAIRS: fill_alternate(2);
      default:    fill_rotated_zero(2);
    endcase
  endtask

  task automatic test_weak_lane(string name, weak_t weak_case);
    test_name = name;

    // Reference run
    reset_fit(4'b1011, 24'd0);
    fill_weak_case(weak_case);
    load_states();
    for (int update = 1; update <= COMPARED_UPDATES; update++) begin
      run_update(1'b0);
      expect_tracked("reference_tracked", update, 4'b1011);
      expect_moved("reference_moved", update, 4'b1011);
      for (int lane = 0; lane < 4; lane++) begin
        reference_delay[update-1][lane] = delay_after[lane];
        reference_phase[update-1][lane] = phase_after[lane];
        reference_words[update-1][lane] = words[lane];
      end
    end

    // Weak lane 2
    reset_fit(4'b1111, 24'd0);
    fill_weak_case(weak_case);
    load_states();
    for (int update = 1; update <= COMPARED_UPDATES; update++) begin
      run_update(1'b0);
      expect_tracked("tracked", update, 4'b1011);
      expect_held(update, 4'b0100);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != 2 && (delay_after[lane] != reference_delay[update-1][lane] ||
                          phase_after[lane] != reference_phase[update-1][lane])) begin
          fail("match_reference", $sformatf("update %0d lane %0d states %h %h, reference %h %h", update, lane,
               delay_after[lane], phase_after[lane], reference_delay[update-1][lane],
               reference_phase[update-1][lane]));
        end
        if (words[lane] !== reference_words[update-1][lane]) begin
          fail("words", $sformatf("update %0d lane %0d word %h, reference %h", update, lane, words[lane],
               reference_words[update-1][lane]));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    test_normal();
    test_one_bin();
    test_weak_lane("zero_lane", WEAK_ZERO);
    test_weak_lane("zero_pairs", WEAK_PAIRS);
    test_weak_lane("zero_rotated", WEAK_ROTATED);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog", $sformatf("still running after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
