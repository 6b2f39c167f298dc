package saury_ref_pkg;

  localparam int TAPS = saury_pkg::FARROW_TAPS;
  localparam int INTERP_TAP = (TAPS - 1) / 2;

  typedef struct packed {
    logic [2:0]        delay;
    logic [8:0]        mu;
    logic signed [9:0] weight_i;
    logic signed [9:0] weight_q;
  } word_t;

  typedef logic [3:0][31:0]      word_set_t;  // one steering word a lane
  typedef logic [TAPS-1:0][15:0] window_t;    // tap 0 is the newest sample

  // ARITHMETIC
  function automatic longint round_shift(longint value, int bits);
    /* verilator no_inline_task */
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturate(longint value, int bits);
    /* verilator no_inline_task */
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint coefficient(int order, int tap);
    return longint'(farrow_coef_pkg::FARROW_H[order][tap]);
  endfunction

  function automatic longint sample_i(logic [15:0] sample);
    return longint'($signed(sample[15:8]));
  endfunction

  function automatic longint sample_q(logic [15:0] sample);
    return longint'($signed(sample[7:0]));
  endfunction

  // STEERING LANE
  function automatic void lane_output(input window_t taps, input word_t word, output longint out_i, output longint out_q);
    /* verilator no_inline_task */
    longint sum_i [3];
    longint sum_q [3];
    longint part_i;
    longint part_q;
    longint mid_i;
    longint mid_q;
    longint y_i;
    longint y_q;
    longint mu;
    longint weight_i;
    longint weight_q;

    for (int order = 0; order < 3; order++) begin
      sum_i[order] = 0;
      sum_q[order] = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        sum_i[order] += coefficient(order, tap) * sample_i(taps[tap]);
        sum_q[order] += coefficient(order, tap) * sample_q(taps[tap]);
      end
      sum_i[order] = saturate(round_shift(sum_i[order], 6), 14);
      sum_q[order] = saturate(round_shift(sum_q[order], 6), 14);
    end

    mu = longint'(word.mu);
    part_i = (mu * sum_i[2]) >>> 9;
    part_q = (mu * sum_q[2]) >>> 9;
    mid_i = saturate(sum_i[1] + part_i, 15);
    mid_q = saturate(sum_q[1] + part_q, 15);
    part_i = (mu * mid_i) >>> 9;
    part_q = (mu * mid_q) >>> 9;
    y_i = saturate(sum_i[0] + part_i, 15);
    y_q = saturate(sum_q[0] + part_q, 15);

    weight_i = longint'(word.weight_i);
    weight_q = longint'(word.weight_q);
    out_i = saturate(round_shift(y_i * weight_i - y_q * weight_q, 8), 16);
    out_q = saturate(round_shift(y_i * weight_q + y_q * weight_i, 8), 16);
  endfunction

  // BEAM ADDER
  function automatic logic [23:0] beam_output(longint sum_i, longint sum_q);
    /* verilator no_inline_task */
    logic [11:0] beam_i;
    logic [11:0] beam_q;
    beam_i = 12'(saturate(round_shift(sum_i, 2), 12));
    beam_q = 12'(saturate(round_shift(sum_q, 2), 12));
    return {beam_i, beam_q};
  endfunction

  // WORD FIELDS
  function automatic real word_delay(logic [31:0] word);
    word_t fields;
    fields = word_t'(word);
    return real'(fields.delay) + real'(fields.mu) / 512.0;
  endfunction

  function automatic real word_phase(logic [31:0] word);
    word_t fields;
    fields = word_t'(word);
    return $atan2(real'(fields.weight_q), real'(fields.weight_i));
  endfunction

  function automatic string word_text(logic [31:0] word);
    word_t fields;
    fields = word_t'(word);
    return $sformatf("{%0d, %0d, %0d, %0d}", fields.delay, fields.mu, fields.weight_i, fields.weight_q);
  endfunction

endpackage
