// Pipelined sixteen-step CORDIC that vectors or rotates one operand per cycle.
module cordic #(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_vector,   // 1 vectoring, 0 rotation
  input  logic signed [21:0]  in_x,
  input  logic signed [21:0]  in_y,
  input  logic signed [20:0]  in_z,        // 2^-20 turn
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,   // 17 cycles after in_valid
  output logic signed [21:0]  out_x,
  output logic signed [21:0]  out_y,
  output logic signed [20:0]  out_z,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STEPS = 16;
  localparam logic signed [20:0] QUARTER = 21'sd262144;

  // Arctangent of 2^-i in 2^-20 turn
  localparam logic [17:0] ATAN [STEPS] = '{
    18'd131072, 18'd77376, 18'd40884, 18'd20753, 18'd10417, 18'd5213, 18'd2607, 18'd1304,
    18'd652, 18'd326, 18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5
  };

  logic                valid  [STEPS+1];
  logic                vector [STEPS];
  logic signed [21:0]  x      [STEPS+1];
  logic signed [21:0]  y      [STEPS+1];
  logic signed [20:0]  z      [STEPS+1];
  logic [TAG_BITS-1:0] tag    [STEPS+1];

  // QUARTER TURN
  // Vectoring brings a left-half vector to the right half; rotation brings the angle within a quarter.
  logic turn_back;   // (x, y) to (y, -x), z up a quarter
  logic turn_ahead;  // (x, y) to (-y, x), z down a quarter

  assign turn_back = in_vector ? (in_x[21] && !in_y[21]) : (in_z < -QUARTER);
  assign turn_ahead = in_vector ? (in_x[21] && in_y[21]) : (in_z > QUARTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    vector[0] <= in_vector;
    tag[0] <= in_tag;
    if (turn_back) begin
      x[0] <= in_y;
      y[0] <= -in_x;
      z[0] <= in_z + QUARTER;
    end else if (turn_ahead) begin
      x[0] <= -in_y;
      y[0] <= in_x;
      z[0] <= in_z - QUARTER;
    end else begin
      x[0] <= in_x;
      y[0] <= in_y;
      z[0] <= in_z;
    end
  end

  // STEPS
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic               up;
    logic signed [21:0] x_shifted;
    logic signed [21:0] y_shifted;
    logic signed [20:0] angle;

    // Vectoring drives y to zero, rotation drives z to zero
    assign up = vector[step] ? !y[step][21] : z[step][20];
    assign x_shifted = x[step] >>> step;
    assign y_shifted = y[step] >>> step;
    assign angle = 21'(ATAN[step]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[step+1] <= 1'b0;
      end else begin
        valid[step+1] <= valid[step];
      end
    end

    if (step < STEPS - 1) begin : g_mode
      always_ff @(posedge clk) begin
        vector[step+1] <= vector[step];
      end
    end

    always_ff @(posedge clk) begin
      tag[step+1] <= tag[step];
      if (up) begin
        x[step+1] <= x[step] + y_shifted;
        y[step+1] <= y[step] - x_shifted;
        z[step+1] <= z[step] + angle;
      end else begin
        x[step+1] <= x[step] - y_shifted;
        y[step+1] <= y[step] + x_shifted;
        z[step+1] <= z[step] - angle;
      end
    end
  end

  assign out_valid = valid[STEPS];
  assign out_x = x[STEPS];
  assign out_y = y[STEPS];
  assign out_z = z[STEPS];
  assign out_tag = tag[STEPS];

endmodule
