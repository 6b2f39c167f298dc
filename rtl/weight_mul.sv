// Complex steering weight applied to one lane after its Farrow filter.
module weight_mul
  import saury_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [14:0] y_i,
  input  logic signed [14:0] y_q,
  input  logic [19:0]        weight,     // {weight_i, weight_q}, 1.0 = 256
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid   // the lane pipeline holds data written since core reset
);

  // INPUT RANGE
  // The Farrow output follows h0 + mu h1 + mu^2 h2 to within 4 LSB while no clamp inside the filter
  // can act, as farrow.sv works out. That reach sets the multiplier width and whether a result can
  // leave 16 bits at all. Any table that might clamp inside the filter gets the full 15 bits here.
  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint y_limit();
    longint best;
    longint inner;
    longint outer;
    longint h [3];
    longint subfilter [3];
    best = 0;
    subfilter = '{0, 0, 0};
    for (int step = 0; step < 512; step++) begin
      inner = 0;
      outer = 0;
      for (int t = 0; t < FARROW_TAPS; t++) begin
        for (int m = 0; m < 3; m++) begin
          h[m] = longint'(farrow_coef_pkg::coef(FARROW_TAPS, m, t));
          subfilter[m] += step == 0 ? 128 * magnitude(h[m]) : 0;
        end
        inner += magnitude(512 * h[1] + step * h[2]);
        outer += magnitude(262144 * h[0] + 512 * step * h[1] + step * step * h[2]);
      end
      if ((inner + 255) / 256 + 2 > 16383) begin
        best = 64'd1 << 40;
      end
      best = outer > best ? outer : best;
    end
    for (int m = 0; m < 3; m++) begin
      if ((subfilter[m] + 32) / 64 > 8191) begin
        best = 64'd1 << 40;
      end
    end
    return (best + 131071) / 131072 + 4;
  endfunction

  function automatic int width_of(input int limit);
    int width;
    width = 32;
    for (int w = 31; w >= 1; w--) begin
      if (limit <= (1 <<< (w - 1)) - 1) begin
        width = w;
      end
    end
    return width;
  endfunction

  localparam int Y_LIMIT = y_limit() > 16384 ? 16384 : int'(y_limit());
  localparam int Y_WIDTH = y_limit() > 16383 ? 15 : width_of(Y_LIMIT);
  localparam bit CLAMP = 4 * Y_LIMIT > 32767;

  // PARTIAL PRODUCTS
  logic signed [Y_WIDTH-1:0]  short_i;
  logic signed [Y_WIDTH-1:0]  short_q;
  logic signed [9:0]          weight_i;
  logic signed [9:0]          weight_q;
  logic signed [Y_WIDTH+9:0]  ii;
  logic signed [Y_WIDTH+9:0]  qq;
  logic signed [Y_WIDTH+9:0]  iq;
  logic signed [Y_WIDTH+9:0]  qi;

  assign short_i = y_i[Y_WIDTH-1:0];
  assign short_q = y_q[Y_WIDTH-1:0];
  assign weight_i = weight[19:10];
  assign weight_q = weight[9:0];

  always_ff @(posedge clk) begin
    ii <= short_i * weight_i;
    qq <= short_q * weight_q;
    iq <= short_i * weight_q;
    qi <= short_q * weight_i;
  end

  // ROUNDED SUMS
  logic signed [Y_WIDTH+2:0] real_round;
  logic signed [Y_WIDTH+2:0] imag_round;

  assign real_round = (Y_WIDTH+3)'(((Y_WIDTH+11)'(ii) - (Y_WIDTH+11)'(qq) + (Y_WIDTH+11)'(128)) >>> 8);
  assign imag_round = (Y_WIDTH+3)'(((Y_WIDTH+11)'(iq) + (Y_WIDTH+11)'(qi) + (Y_WIDTH+11)'(128)) >>> 8);

  if (CLAMP) begin : g_clamp
    function automatic logic signed [15:0] saturate(input logic signed [Y_WIDTH+2:0] value);
      logic signed [15:0] result;
      result = value[15:0];
      if (value > 32767) begin
        result = 16'sd32767;
      end
      if (value < -32768) begin
        result = -16'sd32768;
      end
      return result;
    endfunction

    always_ff @(posedge clk) begin
      out_i <= saturate(real_round);
      out_q <= saturate(imag_round);
    end
  end else begin : g_within
    always_ff @(posedge clk) begin
      out_i <= 16'(real_round);
      out_q <= 16'(imag_round);
    end
  end

  // PIPELINE FILL
  // The window history takes FARROW_TAPS + 6 cycles to fill, and the Farrow and weight stages 8 more
  localparam int FILL = FARROW_TAPS + 14;
  localparam int FILL_WIDTH = $clog2(FILL);

  logic [FILL_WIDTH-1:0] fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      out_valid <= 1'b0;
    end else if (!out_valid) begin
      fill_count <= fill_count + 1'b1;
      out_valid <= fill_count == FILL_WIDTH'(FILL - 1);
    end
  end

endmodule
