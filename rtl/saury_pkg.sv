// Sizes and types shared by the Saury-TTD units.
package saury_pkg;

  // SIZING
  parameter int FARROW_TAPS = 3;  // accepted 3 to 6; 3 comes nearest the planned size
  localparam int INTERP_TAP = (FARROW_TAPS - 1) / 2;
  localparam int LANES = 4;

  // STEERING WORD
  typedef struct packed {
    logic [2:0]        int_delay;
    logic [8:0]        mu;
    logic signed [9:0] weight_i;
    logic signed [9:0] weight_q;
  } steer_word_t;

endpackage
