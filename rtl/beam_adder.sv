// Sum of the four lanes with rounding and saturation to the 12-bit beam.
module beam_adder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4*16-1:0] lane_i,
  input  logic [4*16-1:0] lane_q,
  input  logic [3:0]      lane_valid,
  output logic [23:0]     beam_data,
  output logic            beam_valid
);

  // PAIR SUMS, BETWEEN THE LANE COLUMNS
  logic signed [16:0] pair_low_i;   // lanes 0 and 1
  logic signed [16:0] pair_low_q;
  logic signed [16:0] pair_high_i;  // lanes 2 and 3
  logic signed [16:0] pair_high_q;

  always_ff @(posedge clk) begin
    pair_low_i <= $signed(lane_i[15:0]) + $signed(lane_i[31:16]);
    pair_low_q <= $signed(lane_q[15:0]) + $signed(lane_q[31:16]);
    pair_high_i <= $signed(lane_i[47:32]) + $signed(lane_i[63:48]);
    pair_high_q <= $signed(lane_q[47:32]) + $signed(lane_q[63:48]);
  end

  // EAST END
  // The pair sums get a cycle of their own to cross from the lane columns to the modem pins
  logic signed [16:0] east_low_i;
  logic signed [16:0] east_low_q;
  logic signed [16:0] east_high_i;
  logic signed [16:0] east_high_q;

  always_ff @(posedge clk) begin
    east_low_i <= pair_low_i;
    east_low_q <= pair_low_q;
    east_high_i <= pair_high_i;
    east_high_q <= pair_high_q;
  end

  // FINAL SUM WITH ROUNDING AND SATURATION
  logic signed [15:0] round_i;
  logic signed [15:0] round_q;

  assign round_i = 16'((18'(east_low_i) + 18'(east_high_i) + 18'sd2) >>> 2);
  assign round_q = 16'((18'(east_low_q) + 18'(east_high_q) + 18'sd2) >>> 2);

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    logic [11:0] result;
    result = value[11:0];
    if (value > 16'sd2047) begin
      result = 12'h7ff;
    end
    if (value < -16'sd2048) begin
      result = 12'h800;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    beam_data <= {saturate(round_i), saturate(round_q)};
  end

  // VALID
  logic [1:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      beam_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[0], &lane_valid};
      beam_valid <= valid_stage[1];
    end
  end

endmodule
