// Correlation of every lane bin with the conjugate beam bin, accumulated over the frames of an update.
module correlator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,     // scan enable, opens the RAMs' clock gates
  input  logic                  bin_valid,
  input  logic [1:0]            bin_lane,
  input  logic                  bin_first,
  input  logic [5:0]            bin_addr,
  input  logic [31:0]           lane_bin,    // {re, im}
  input  logic [31:0]           beam_bin,
  output logic                  busy,
  input  logic                  acc_rd,
  input  logic [1:0]            acc_lane,
  input  logic [5:0]            acc_bin,     // natural bin order
  output logic [31:0]           acc_re,
  output logic [31:0]           acc_im
);

  // SIZES
  localparam int BIN_BITS = 16;
  localparam int PROD_BITS = 2 * BIN_BITS;
  localparam int SUM_BITS = PROD_BITS + 1;
  localparam int ACC_BITS = 32;

  // CONTROL PIPELINE
  logic [4:1] valid_at;
  logic [1:0] lane_at  [1:4];
  logic [5:0] addr_at  [1:4];
  logic       first_at;
  logic       fetch;
  logic       fetched;
  logic       answer;
  logic [1:0] answer_lane;

  assign fetch = valid_at[1] & ~first_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_at <= '0;
      fetched <= 1'b0;
      answer <= 1'b0;
    end else begin
      valid_at <= {valid_at[3:1], bin_valid};
      fetched <= fetch;
      answer <= acc_rd;
    end
  end

  always_ff @(posedge clk) begin
    lane_at[1] <= bin_lane;
    addr_at[1] <= bin_addr;
    first_at <= bin_first;
    for (int i = 2; i <= 4; i++) begin
      lane_at[i] <= lane_at[i-1];
      addr_at[i] <= addr_at[i-1];
    end
    answer_lane <= acc_lane;
  end

  assign busy = |valid_at | answer;

  // PRODUCT WITH THE CONJUGATE BEAM BIN
  logic signed [BIN_BITS-1:0]  lane_re;
  logic signed [BIN_BITS-1:0]  lane_im;
  logic signed [BIN_BITS-1:0]  beam_re;
  logic signed [BIN_BITS-1:0]  beam_im;
  logic signed [PROD_BITS-1:0] prod [4];
  logic signed [SUM_BITS-1:0]  sum_re;
  logic signed [SUM_BITS-1:0]  sum_im;
  logic signed [SUM_BITS-3:0]  corr_re;
  logic signed [SUM_BITS-3:0]  corr_im;

  assign {lane_re, lane_im} = lane_bin;
  assign {beam_re, beam_im} = beam_bin;

  // Products re re, im im, im re and re im, each from the four nibbles of the beam bin
  for (genvar m = 0; m < 4; m++) begin : g_product
    logic signed [BIN_BITS-1:0] sample;
    logic signed [BIN_BITS-1:0] factor;
    logic signed [BIN_BITS+3:0] part [4];

    assign sample = (m == 0 || m == 3) ? lane_re : lane_im;
    assign factor = (m == 0 || m == 2) ? beam_re : beam_im;

    always_ff @(posedge clk) begin
      for (int n = 0; n < 3; n++) begin
        part[n] <= sample * signed'({1'b0, factor[4*n +: 4]});
      end
      part[3] <= sample * signed'(factor[15:12]);
      prod[m] <= (PROD_BITS'(part[3]) <<< 12) + (PROD_BITS'(part[2]) <<< 8) + (PROD_BITS'(part[1]) <<< 4)
                 + PROD_BITS'(part[0]);
    end
  end

  localparam logic signed [SUM_BITS-1:0] HALF = 2;

  assign sum_re = SUM_BITS'(prod[0]) + SUM_BITS'(prod[1]) + HALF;
  assign sum_im = SUM_BITS'(prod[2]) - SUM_BITS'(prod[3]) + HALF;

  always_ff @(posedge clk) begin
    corr_re <= (SUM_BITS-2)'(sum_re >>> 2);
    corr_im <= (SUM_BITS-2)'(sum_im >>> 2);
  end

  // ACCUMULATORS
  // The first frame of an update adds zero, which clears the bin
  logic [3:0]                 acc_ren;
  logic [5:0]                 acc_raddr;
  logic [63:0]                acc_rdata [4];
  logic [3:0]                 acc_wen;
  logic signed [ACC_BITS-1:0] base_re;
  logic signed [ACC_BITS-1:0] base_im;
  logic signed [ACC_BITS-1:0] total_re;
  logic signed [ACC_BITS-1:0] total_im;
  logic [63:0]                acc_wdata;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      acc_ren[l] = (acc_rd & (acc_lane == 2'(l))) | (fetch & (lane_at[1] == 2'(l)));
      acc_wen[l] = valid_at[4] & (lane_at[4] == 2'(l));
    end
  end

  // Bins are stored in the FFT's bit-reversed output order
  assign acc_raddr = acc_rd ? {acc_bin[0], acc_bin[1], acc_bin[2], acc_bin[3], acc_bin[4], acc_bin[5]} : addr_at[1];

  always_ff @(posedge clk) begin
    base_re <= '0;
    base_im <= '0;
    for (int l = 0; l < 4; l++) begin
      if (fetched && lane_at[2] == 2'(l)) begin
        base_re <= acc_rdata[l][63:32];
        base_im <= acc_rdata[l][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    total_re <= base_re + ACC_BITS'(corr_re);
    total_im <= base_im + ACC_BITS'(corr_im);
  end

  assign acc_wdata = {total_re, total_im};

  tpram_64x64 u_acc_ram0 (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (acc_ren[0]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[0]),
    .we    (acc_wen[0]),
    .waddr (addr_at[4]),
    .wdata (acc_wdata)
  );

  tpram_64x64 u_acc_ram1 (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (acc_ren[1]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[1]),
    .we    (acc_wen[1]),
    .waddr (addr_at[4]),
    .wdata (acc_wdata)
  );

  tpram_64x64 u_acc_ram2 (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (acc_ren[2]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[2]),
    .we    (acc_wen[2]),
    .waddr (addr_at[4]),
    .wdata (acc_wdata)
  );

  tpram_64x64 u_acc_ram3 (
    .clk   (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .re    (acc_ren[3]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[3]),
    .we    (acc_wen[3]),
    .waddr (addr_at[4]),
    .wdata (acc_wdata)
  );

  // FIT READS
  always_ff @(posedge clk) begin
    acc_re <= '0;
    acc_im <= '0;
    for (int l = 0; l < 4; l++) begin
      if (answer && answer_lane == 2'(l)) begin
        acc_re <= acc_rdata[l][63:32];
        acc_im <= acc_rdata[l][31:0];
      end
    end
  end

endmodule
