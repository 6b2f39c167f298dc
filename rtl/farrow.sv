// Farrow fractional delay: three constant subfilters and Horner evaluation in mu.
module farrow
  import saury_pkg::*;
(
  input  logic                      clk,
  input  logic [FARROW_TAPS*16-1:0] window,      // tap t at [16*t +: 16], {I, Q}
  input  logic [8:0]                mu,
  input  logic [19:0]               weight,
  output logic signed [14:0]        y_i,
  output logic signed [14:0]        y_q,
  output logic [19:0]               weight_out   // weight of the sample on y
);

  localparam int SPLIT = (FARROW_TAPS + 1) / 2;  // stage 1 sums taps below SPLIT apart from the rest

  // RANGES FROM THE COEFFICIENT TABLE
  // Registers are sized from the range they can reach, and a clamp is built only where that range
  // leaves the format. Low bits that every coefficient leaves at zero are not stored.

  function automatic int coef(input int m, input int t);
    return int'(farrow_coef_pkg::coef(FARROW_TAPS, m, t));
  endfunction

  function automatic int dot_high(input int m, input int first, input int last);
    int total;
    total = 0;
    for (int t = first; t < last; t++) begin
      total += coef(m, t) > 0 ? 127 * coef(m, t) : -128 * coef(m, t);
    end
    return total;
  endfunction

  function automatic int dot_low(input int m, input int first, input int last);
    int total;
    total = 0;
    for (int t = first; t < last; t++) begin
      total += coef(m, t) > 0 ? -128 * coef(m, t) : 127 * coef(m, t);
    end
    return total;
  endfunction

  function automatic bit dot_used(input int m, input int first, input int last);
    bit used;
    used = 1'b0;
    for (int t = first; t < last; t++) begin
      used |= coef(m, t) != 0;
    end
    return used;
  endfunction

  function automatic int dot_zeros(input int m, input int first, input int last);
    int zeros;
    int value;
    zeros = 12;
    for (int t = first; t < last; t++) begin
      value = coef(m, t);
      for (int b = 11; b >= 0; b--) begin
        if (value[b] && b < zeros) begin
          zeros = b;
        end
      end
    end
    return zeros == 12 ? 0 : zeros;
  endfunction

  function automatic int width_of(input int low, input int high);
    int width;
    width = 32;
    for (int w = 31; w >= 1; w--) begin
      if (low >= -(1 <<< (w - 1)) && high <= (1 <<< (w - 1)) - 1) begin
        width = w;
      end
    end
    return width;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int min_of(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // floor(mu * value / 512) over mu = 0..511
  function automatic int scaled_low(input int low);
    return min_of(0, (511 * low) >>> 9);
  endfunction

  function automatic int scaled_high(input int high);
    return max_of(0, (511 * high) >>> 9);
  endfunction

  function automatic int round_low(input int m);
    return (dot_low(m, 0, FARROW_TAPS) + 32) >>> 6;
  endfunction

  function automatic int round_high(input int m);
    return (dot_high(m, 0, FARROW_TAPS) + 32) >>> 6;
  endfunction

  function automatic bit v_clamp(input int m);
    return round_low(m) < -8192 || round_high(m) > 8191;
  endfunction

  function automatic int v_zeros(input int m);
    return !v_clamp(m) && dot_zeros(m, 0, FARROW_TAPS) >= 6 ? dot_zeros(m, 0, FARROW_TAPS) - 6 : 0;
  endfunction

  function automatic int v_low(input int m);
    return max_of(round_low(m), -8192);
  endfunction

  function automatic int v_high(input int m);
    return min_of(round_high(m), 8191);
  endfunction

  function automatic int v_width(input int m);
    return width_of(v_low(m) >>> v_zeros(m), v_high(m) >>> v_zeros(m));
  endfunction

  localparam bit V0_CLAMP = v_clamp(0);
  localparam bit V1_CLAMP = v_clamp(1);
  localparam bit V2_CLAMP = v_clamp(2);
  localparam int V0_ZEROS = v_zeros(0);
  localparam int V1_ZEROS = v_zeros(1);
  localparam int V2_ZEROS = v_zeros(2);
  localparam int V0_WIDTH = v_width(0);
  localparam int V1_WIDTH = v_width(1);
  localparam int V2_WIDTH = v_width(2);

  // Reach of t1, p1 and y over all windows. Each follows its polynomial in mu to within a few
  // LSB of rounding, which is far tighter than adding up the ranges of its terms.
  function automatic longint t1_limit();
    longint best;
    longint total;
    best = 0;
    for (int step = 0; step < 512; step++) begin
      total = 0;
      for (int t = 0; t < FARROW_TAPS; t++) begin
        total += magnitude(512 * longint'(coef(1, t)) + step * longint'(coef(2, t)));
      end
      best = total > best ? total : best;
    end
    return (best + 255) / 256 + 2;
  endfunction

  function automatic longint p1_limit();
    longint best;
    longint total;
    best = 0;
    for (int step = 0; step < 512; step++) begin
      total = 0;
      for (int t = 0; t < FARROW_TAPS; t++) begin
        total += magnitude(512 * longint'(coef(1, t)) + step * longint'(coef(2, t)));
      end
      total = step * (2 * total + 1024);
      best = total > best ? total : best;
    end
    return (best + 262143) / 262144 + 1;
  endfunction

  function automatic longint y_limit();
    longint best;
    longint total;
    best = 0;
    for (int step = 0; step < 512; step++) begin
      total = 0;
      for (int t = 0; t < FARROW_TAPS; t++) begin
        total += magnitude(262144 * longint'(coef(0, t)) + 512 * step * longint'(coef(1, t))
                           + step * step * longint'(coef(2, t)));
      end
      best = total > best ? total : best;
    end
    return (best + 131071) / 131072 + 4;
  endfunction

  // Each stage takes the tighter of two bounds: the sum of its terms' ranges, and the polynomial
  // reach, which holds only while no clamp before it can act.
  localparam bit V_CLAMP = V0_CLAMP || V1_CLAMP || V2_CLAMP;
  localparam int P2_LOW = scaled_low(v_low(2));
  localparam int P2_HIGH = scaled_high(v_high(2));
  localparam int P2_WIDTH = width_of(P2_LOW, P2_HIGH);
  localparam int T1_REACH = V_CLAMP ? 32767 : int'(t1_limit());
  localparam int T1_HIGH = min_of(v_high(1) + P2_HIGH, T1_REACH);
  localparam int T1_LOW = max_of(v_low(1) + P2_LOW, -T1_REACH);
  localparam bit T1_CLAMP = T1_HIGH > 16383 || T1_LOW < -16384;
  localparam int T1_WIDTH = width_of(max_of(T1_LOW, -16384), min_of(T1_HIGH, 16383));
  localparam int P1_REACH = V_CLAMP || T1_CLAMP ? 32767 : int'(p1_limit());
  localparam int P1_HIGH = min_of(scaled_high(min_of(T1_HIGH, 16383)), P1_REACH);
  localparam int P1_LOW = max_of(scaled_low(max_of(T1_LOW, -16384)), -P1_REACH);
  localparam int P1_WIDTH = width_of(P1_LOW, P1_HIGH);
  localparam int Y_REACH = V_CLAMP || T1_CLAMP ? 32767 : int'(y_limit());
  localparam int Y_HIGH = min_of(v_high(0) + P1_HIGH, Y_REACH);
  localparam int Y_LOW = max_of(v_low(0) + P1_LOW, -Y_REACH);
  localparam bit Y_CLAMP = Y_HIGH > 16383 || Y_LOW < -16384;
  localparam int Y_WIDTH = width_of(max_of(Y_LOW, -16384), min_of(Y_HIGH, 16383));

  function automatic logic signed [31:0] clamp(input bit enable, input logic signed [31:0] value, input int limit);
    logic signed [31:0] result;
    result = value;
    if (enable && value > limit - 1) begin
      result = limit - 1;
    end
    if (enable && value < -limit) begin
      result = -limit;
    end
    return result;
  endfunction

  // MU AND WEIGHT ALONG THE PIPELINE
  logic [8:0]  mu_stage [4];
  logic [19:0] weight_stage [6];

  always_ff @(posedge clk) begin
    mu_stage[0] <= mu;
    for (int s = 1; s < 4; s++) begin
      mu_stage[s] <= mu_stage[s-1];
    end
    weight_stage[0] <= weight;
    for (int s = 1; s < 6; s++) begin
      weight_stage[s] <= weight_stage[s-1];
    end
  end

  assign weight_out = weight_stage[5];

  // I AND Q
  logic signed [14:0] y_out [2];

  for (genvar c = 0; c < 2; c++) begin : g_part  // 0 is I, 1 is Q
    logic signed [7:0] x [FARROW_TAPS];

    for (genvar t = 0; t < FARROW_TAPS; t++) begin : g_tap
      assign x[t] = window[16*t+8-8*c +: 8];
    end

    // STAGE 1, SUBFILTERS OVER TWO TAP GROUPS
    logic signed [31:0] group_sum [3][2];

    for (genvar m = 0; m < 3; m++) begin : g_sub
      for (genvar g = 0; g < 2; g++) begin : g_group
        localparam int FIRST = g == 0 ? 0 : SPLIT;
        localparam int LAST = g == 0 ? SPLIT : FARROW_TAPS;
        localparam int ZEROS = dot_zeros(m, FIRST, LAST);
        localparam int WIDTH = width_of(dot_low(m, FIRST, LAST) >>> ZEROS,
                                        dot_high(m, FIRST, LAST) >>> ZEROS);

        if (dot_used(m, FIRST, LAST)) begin : g_used
          logic signed [31:0] total;
          logic signed [WIDTH-1:0] sum;

          always_comb begin
            total = 0;
            for (int t = FIRST; t < LAST; t++) begin
              total += farrow_coef_pkg::FARROW_H[m][t] * x[t];
            end
          end

          always_ff @(posedge clk) begin
            sum <= WIDTH'(total >>> ZEROS);
          end

          assign group_sum[m][g] = 32'(sum) <<< ZEROS;
        end else begin : g_empty
          assign group_sum[m][g] = '0;
        end
      end
    end

    // STAGE 2, ROUNDED SUBFILTER OUTPUTS
    logic signed [31:0] v0_next;
    logic signed [31:0] v1_next;
    logic signed [31:0] v2_next;
    logic signed [V0_WIDTH-1:0] v0;
    logic signed [V1_WIDTH-1:0] v1;
    logic signed [V2_WIDTH-1:0] v2;

    assign v0_next = clamp(V0_CLAMP, (group_sum[0][0] + group_sum[0][1] + 32) >>> 6, 8192);
    assign v1_next = clamp(V1_CLAMP, (group_sum[1][0] + group_sum[1][1] + 32) >>> 6, 8192);
    assign v2_next = clamp(V2_CLAMP, (group_sum[2][0] + group_sum[2][1] + 32) >>> 6, 8192);

    always_ff @(posedge clk) begin
      v0 <= V0_WIDTH'(v0_next >>> V0_ZEROS);
      v1 <= V1_WIDTH'(v1_next >>> V1_ZEROS);
      v2 <= V2_WIDTH'(v2_next >>> V2_ZEROS);
    end

    // STAGES 3 AND 4, T1 = V1 + MU * V2 / 512
    logic signed [9:0]          mu_2;
    logic signed [V2_WIDTH+9:0] product_2;
    logic signed [P2_WIDTH-1:0] p2_next;
    logic signed [T1_WIDTH-1:0] t1_next;
    logic signed [P2_WIDTH-1:0] p2;
    logic signed [V1_WIDTH-1:0] v1_3;
    logic signed [T1_WIDTH-1:0] t1;

    assign mu_2 = $signed({1'b0, mu_stage[1]});
    assign product_2 = mu_2 * v2;
    assign p2_next = P2_WIDTH'((32'(product_2) <<< V2_ZEROS) >>> 9);
    assign t1_next = T1_WIDTH'(clamp(T1_CLAMP, (32'(v1_3) <<< V1_ZEROS) + 32'(p2), 16384));

    always_ff @(posedge clk) begin
      p2 <= p2_next;
      v1_3 <= v1;
      t1 <= t1_next;
    end

    // STAGES 5 AND 6, Y = V0 + MU * T1 / 512
    logic signed [9:0]          mu_4;
    logic signed [T1_WIDTH+9:0] product_1;
    logic signed [P1_WIDTH-1:0] p1_next;
    logic signed [Y_WIDTH-1:0]  y_next;
    logic signed [P1_WIDTH-1:0] p1;
    logic signed [V0_WIDTH-1:0] v0_delay [3];  // stages 3 to 5
    logic signed [Y_WIDTH-1:0]  y;

    assign mu_4 = $signed({1'b0, mu_stage[3]});
    assign product_1 = mu_4 * t1;
    assign p1_next = P1_WIDTH'(32'(product_1) >>> 9);
    assign y_next = Y_WIDTH'(clamp(Y_CLAMP, (32'(v0_delay[2]) <<< V0_ZEROS) + 32'(p1), 16384));

    always_ff @(posedge clk) begin
      v0_delay[0] <= v0;
      v0_delay[1] <= v0_delay[0];
      v0_delay[2] <= v0_delay[1];
      p1 <= p1_next;
      y <= y_next;
    end

    assign y_out[c] = 15'(y);
  end

  assign y_i = y_out[0];
  assign y_q = y_out[1];

endmodule
