// Three-stage product of one complex value and the conjugate of another.
module conj_mul (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] re,    // a_re b_re + a_im b_im, three cycles later
  output logic signed [32:0] im     // a_im b_re - a_re b_im
);

  // NIBBLE PRODUCTS
  // Each product is cut into four 16 x 4 rows, so no stage holds more than a quarter multiplier.
  logic signed [15:0] left [4];    // re re, im im, im re, re im
  logic signed [15:0] right [4];
  logic signed [4:0]  digit [4][4];  // the low three unsigned, the top one signed
  logic signed [19:0] row [4][4];

  assign left = '{a_re, a_im, a_im, a_re};
  assign right = '{b_re, b_im, b_re, b_im};

  always_comb begin
    for (int product = 0; product < 4; product++) begin
      for (int nibble = 0; nibble < 3; nibble++) begin
        digit[product][nibble] = {1'b0, right[product][4*nibble +: 4]};
      end
      digit[product][3] = {right[product][15], right[product][15:12]};
    end
  end

  always_ff @(posedge clk) begin
    for (int product = 0; product < 4; product++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        row[product][nibble] <= left[product] * digit[product][nibble];
      end
    end
  end

  // PRODUCTS
  logic signed [31:0] whole [4];

  always_ff @(posedge clk) begin
    for (int product = 0; product < 4; product++) begin
      whole[product] <= 32'(row[product][3]) * 4096 + 32'(row[product][2]) * 256
                      + 32'(row[product][1]) * 16 + 32'(row[product][0]);
    end
  end

  // SUMS
  always_ff @(posedge clk) begin
    re <= 33'(whole[0]) + 33'(whole[1]);
    im <= 33'(whole[2]) - 33'(whole[3]);
  end

endmodule
