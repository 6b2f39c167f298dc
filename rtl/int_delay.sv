// Integer delay of 0 to 7 samples and the Farrow tap window, taken from one sample history.
module int_delay
  import saury_pkg::*;
(
  input  logic                      clk,
  input  logic [15:0]               sample,       // {I, Q} from the FIFO read
  input  steer_word_t               steer,
  output logic [15:0]               lane_sample,  // tap 0
  output logic [FARROW_TAPS*16-1:0] window,       // tap t at [16*t +: 16], tap 0 newest
  output logic [8:0]                mu,
  output logic [19:0]               weight        // {weight_i, weight_q}
);

  localparam int DEPTH = FARROW_TAPS + 6;  // oldest tap at the longest delay

  // SAMPLE HISTORY
  logic [15:0] history [DEPTH];
  logic [15:0] line [DEPTH+1];  // incoming sample, then the history

  always_ff @(posedge clk) begin
    history[0] <= sample;
    for (int j = 1; j < DEPTH; j++) begin
      history[j] <= history[j-1];
    end
  end

  always_comb begin
    line[0] = sample;
    for (int j = 0; j < DEPTH; j++) begin
      line[j+1] = history[j];
    end
  end

  assign lane_sample = history[0];

  // WINDOW AND STEERING WORD
  // The word is taken with the sample it steers and travels down the lane with it
  always_ff @(posedge clk) begin
    for (int t = 0; t < FARROW_TAPS; t++) begin
      window[16*t +: 16] <= line[32'(steer.int_delay) + t];
    end
    mu <= steer.mu;
    weight <= {steer.weight_i, steer.weight_q};
  end

endmodule
