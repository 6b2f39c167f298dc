// Snapshot memory of one stream with its capture pipeline and access arbiter.
module snapshot #(
  parameter int SAMPLE_BITS = 8  // bits of I and of Q at the input
) (
  input  logic                     clk,
  input  logic                     rst_n,       // core reset, closes the RAM's clock gate
  input  logic                     test_en,     // scan enable, opens the RAM's clock gate
  input  logic [2*SAMPLE_BITS-1:0] sample,      // {I, Q}
  input  logic                     cap_we,
  input  logic [7:0]               cap_addr,
  input  logic                     chan_re,
  input  logic [7:0]               chan_addr,
  input  logic                     ring_re,
  input  logic [7:0]               ring_addr,
  output logic                     ring_grant,
  output logic [31:0]              rdata
);

  // SAMPLE FORMAT
  logic [15:0] stored;

  if (SAMPLE_BITS > 8) begin : g_round
    localparam int SHIFT = SAMPLE_BITS - 8;
    localparam logic signed [SAMPLE_BITS:0] HALF = 1 << (SHIFT - 1);

    logic signed [SAMPLE_BITS-1:0] in_i;
    logic signed [SAMPLE_BITS-1:0] in_q;
    logic signed [SAMPLE_BITS:0]   wide_i;
    logic signed [SAMPLE_BITS:0]   wide_q;
    logic signed [8:0]             round_i;
    logic signed [8:0]             round_q;

    assign in_i = sample[2*SAMPLE_BITS-1:SAMPLE_BITS];
    assign in_q = sample[SAMPLE_BITS-1:0];

    // Rounding half up can only overflow upwards, to +128
    assign wide_i = in_i + HALF;
    assign wide_q = in_q + HALF;
    assign round_i = 9'(wide_i >>> SHIFT);
    assign round_q = 9'(wide_q >>> SHIFT);
    assign stored[15:8] = (round_i[8:7] == 2'b01) ? 8'h7f : round_i[7:0];
    assign stored[7:0] = (round_q[8:7] == 2'b01) ? 8'h7f : round_q[7:0];
  end else begin : g_direct
    assign stored = sample;
  end

  // CAPTURE PIPELINE
  logic [15:0] newest;
  logic [15:0] previous;

  always_ff @(posedge clk) begin
    newest <= stored;
    previous <= newest;
  end

  // ARBITER
  logic       ce;
  logic [7:0] addr;

  assign ring_grant = ring_re & ~cap_we & ~chan_re;
  assign ce = cap_we | chan_re | ring_re;

  always_comb begin
    if (cap_we) begin
      addr = cap_addr;
    end else if (chan_re) begin
      addr = chan_addr;
    end else begin
      addr = ring_addr;
    end
  end

  // MEMORY
  sram_256x32 u_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce    (ce),
    .we    (cap_we),
    .addr  (addr),
    .wdata ({newest, previous}),
    .rdata (rdata)
  );

endmodule
