// Delay and phase loop filters of the four lanes, with mean removal and ring loads of their states.
module fit_loop (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,              // a fit begins
  input  logic            go,                 // measurements complete, move the loops
  output logic            finished,           // pulse, states written
  input  logic [4*16-1:0] delay_angle,        // adjacent-bin angle, 2^-16 turn
  input  logic [4*16-1:0] phase_angle,        // derotated-sum angle, 2^-16 turn
  input  logic [3:0]      active,
  input  logic [11:0]     ref_delay,
  input  logic [3:0]      delay_shift,
  input  logic [3:0]      phase_shift,
  input  logic [3:0]      delay_state_we,
  input  logic [19:0]     delay_state_wdata,
  input  logic [3:0]      phase_state_we,
  input  logic [15:0]     phase_state_wdata,
  output logic [4*20-1:0] delay_state,
  output logic [4*16-1:0] phase_state
);

  localparam logic [19:0] DELAY_RESET = 20'h6_0000;  // REF_DELAY reset value, {3, 0, 0}
  localparam logic signed [26:0] DELAY_TOP = 27'sh0f_ffff;

  logic signed [15:0] delay_of [4];
  logic signed [15:0] phase_of [4];
  logic [19:0]        delay_now [4];
  logic [15:0]        phase_now [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_unpack
    assign delay_of[lane] = delay_angle[16*lane +: 16];
    assign phase_of[lane] = phase_angle[16*lane +: 16];
    assign delay_now[lane] = delay_state[20*lane +: 20];
    assign phase_now[lane] = phase_state[16*lane +: 16];
  end

  // SUMS OVER ACTIVE LANES
  // The delay measured is the negated angle. The phases are summed as offsets from the lowest active lane.
  logic [2:0]         count;
  logic signed [15:0] reference;
  logic signed [18:0] delay_sum;

  always_comb begin
    count = 3'd0;
    reference = 16'sd0;
    delay_sum = 19'sd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (active[lane]) begin
        count = count + 3'd1;
        reference = phase_of[lane];
        delay_sum = delay_sum - 19'(delay_of[lane]);
      end
    end
  end

  logic               sums_valid;
  logic               offsets_valid;
  logic               totals_valid;
  logic [2:0]         active_count;
  logic signed [15:0] phase_reference;
  logic signed [15:0] phase_offset [4];
  logic signed [18:0] delay_total;
  logic signed [17:0] phase_total;
  logic signed [17:0] phase_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      offsets_valid <= 1'b0;
      totals_valid <= 1'b0;
    end else begin
      sums_valid <= go;
      offsets_valid <= sums_valid;
      totals_valid <= offsets_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      active_count <= count;
      phase_reference <= reference;
      delay_total <= delay_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        phase_offset[lane] <= phase_of[lane] - phase_reference;
      end
    end
  end

  always_comb begin
    phase_sum = 18'sd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (active[lane]) begin
        phase_sum = phase_sum + 18'(phase_offset[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offsets_valid) begin
      phase_total <= phase_sum;
    end
  end

  // MEANS
  // rnd(sum R, 16) with R = 2^15, 21845 or 2^14 for two, three or four lanes. Three lanes multiply in
  // three shift-add steps, because 21845 = 5 * 17 * 257.
  logic [3:0]         scale_step;    // one-hot, first step on the left
  logic               three;
  logic signed [33:0] delay_scaled;
  logic signed [31:0] phase_scaled;   // wraps, only bits 31:16 are kept
  logic signed [17:0] delay_mean;
  logic signed [15:0] phase_mean;
  logic               mean_valid;

  assign three = active_count == 3'd3;

  function automatic logic signed [33:0] first_scale(input logic signed [33:0] total, input logic [2:0] lanes);
    case (lanes)
      3'd2:    first_scale = total * 32768;
      3'd3:    first_scale = total + total * 4;
      default: first_scale = total * 16384;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_step <= 4'd0;
      mean_valid <= 1'b0;
    end else begin
      scale_step <= {totals_valid, scale_step[3:1]};
      mean_valid <= scale_step[0];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_step[3]) begin
      delay_scaled <= first_scale(34'(delay_total), active_count);
      phase_scaled <= 32'(first_scale(34'(phase_total), active_count));
    end else if (scale_step[2] && three) begin
      delay_scaled <= delay_scaled + delay_scaled * 16;
      phase_scaled <= phase_scaled + phase_scaled * 16;
    end else if (scale_step[1] && three) begin
      delay_scaled <= delay_scaled + delay_scaled * 256;
      phase_scaled <= phase_scaled + phase_scaled * 256;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_step[0]) begin
      delay_mean <= 18'((delay_scaled + 34'sd32768) >>> 16);
      phase_mean <= 16'((phase_scaled + 32'sd32768) >>> 16);
    end
  end

  // LANE UPDATES
  // One lane a cycle through four stages: offset, error, step, new state.
  logic       update_on;   // a lane enters the offset stage
  logic [1:0] update_lane;
  logic       moving;      // at least two lanes take part

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_on <= 1'b0;
      update_lane <= 2'd0;
    end else if (mean_valid) begin
      update_on <= 1'b1;
      update_lane <= 2'd0;
    end else if (update_on) begin
      update_on <= (update_lane != 2'd3);
      update_lane <= update_lane + 2'd1;
    end
  end

  assign moving = active_count[2] || active_count[1];

  // Offset stage
  logic               offset_on;
  logic [1:0]         offset_lane;
  logic               offset_moves;
  logic signed [17:0] delay_offset;   // measured delay less the mean, 2^-10 sample
  logic signed [15:0] phase_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_on <= 1'b0;
    end else begin
      offset_on <= update_on;
    end
  end

  always_ff @(posedge clk) begin
    if (update_on) begin
      offset_lane <= update_lane;
      offset_moves <= moving && active[update_lane];
      delay_offset <= -18'(delay_of[update_lane]) - delay_mean;
      phase_target <= phase_mean - phase_offset[update_lane];
    end
  end

  // Error stage, target less state
  logic               error_on;
  logic [1:0]         error_lane;
  logic               error_moves;
  logic signed [25:0] delay_error;
  logic signed [15:0] phase_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_on <= 1'b0;
    end else begin
      error_on <= offset_on;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_on) begin
      error_lane <= offset_lane;
      error_moves <= offset_moves;
      delay_error <= 26'({ref_delay, 8'd0}) - 26'(delay_offset) * 128 - 26'(delay_now[offset_lane]);
      phase_error <= phase_target - phase_now[offset_lane];
    end
  end

  // Step stage
  logic               step_on;
  logic [1:0]         step_lane;
  logic               step_moves;
  logic signed [25:0] delay_step;
  logic signed [15:0] phase_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_on <= 1'b0;
    end else begin
      step_on <= error_on;
    end
  end

  always_ff @(posedge clk) begin
    if (error_on) begin
      step_lane <= error_lane;
      step_moves <= error_moves;
      delay_step <= delay_error >>> delay_shift;
      phase_step <= phase_error >>> phase_shift;
    end
  end

  // New state, the delay clamped to its range and the phase wrapped
  logic signed [26:0] delay_sum_new;
  logic [19:0]        delay_next;
  logic [15:0]        phase_next;

  assign delay_sum_new = 27'(delay_now[step_lane]) + 27'(delay_step);
  assign delay_next = delay_sum_new < 0 ? 20'd0 : (delay_sum_new > DELAY_TOP ? 20'hf_ffff : 20'(delay_sum_new));
  assign phase_next = phase_now[step_lane] + phase_step;

  assign finished = step_on && step_lane == 2'd3;

  // STATES
  // A ring load made during the fit wins, so the loop leaves that state alone in this update.
  logic [3:0] delay_loaded;
  logic [3:0] phase_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      delay_loaded <= 4'd0;
      phase_loaded <= 4'd0;
    end else begin
      delay_loaded <= delay_loaded | delay_state_we;
      phase_loaded <= phase_loaded | phase_state_we;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_state
    logic loop_write;

    assign loop_write = step_on && step_moves && step_lane == 2'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_state[20*lane +: 20] <= DELAY_RESET;
      end else if (delay_state_we[lane]) begin
        delay_state[20*lane +: 20] <= delay_state_wdata;
      end else if (loop_write && !delay_loaded[lane]) begin
        delay_state[20*lane +: 20] <= delay_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_state[16*lane +: 16] <= 16'd0;
      end else if (phase_state_we[lane]) begin
        phase_state[16*lane +: 16] <= phase_state_wdata;
      end else if (loop_write && !phase_loaded[lane]) begin
        phase_state[16*lane +: 16] <= phase_next;
      end
    end
  end

endmodule
