// Steering history of one lane and the lane's steering register.
module steer_table
  import saury_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,  // scan enable, opens the RAM's clock gate
  input  logic        strobe,
  input  logic [7:0]  commit_index,
  input  logic        table_valid,
  input  steer_word_t reset_word,
  output steer_word_t applied,
  input  logic        fit_we,
  input  logic [7:0]  fit_addr,
  input  logic [31:0] fit_wdata,
  output logic        fit_done,
  input  logic        ring_req,
  input  logic [7:0]  ring_addr,
  output logic        ring_ack,
  output logic [31:0] ring_rdata
);

  // RAM ARBITER
  // The lane read at a strobe comes first, then the fit's write, then a ring read.
  // A ring read is repeated in every free cycle while ring_req stays high, and the requester takes the first ack.
  logic        ring_grant;
  logic        ring_read;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  assign fit_done = fit_we && !strobe;
  assign ring_grant = ring_req && !strobe && !fit_we;
  assign ram_ce = strobe || fit_we || ring_grant;
  assign ram_addr = strobe ? commit_index : (fit_we ? fit_addr : ring_addr);

  sram_256x32 u_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce    (ram_ce),
    .we    (fit_done),
    .addr  (ram_addr),
    .wdata (fit_wdata),
    .rdata (ram_rdata)
  );

  // STEERING REGISTER
  // Until the first commit after reset a strobe loads the reset word, in the cycle a table word would arrive.
  logic load_table;
  logic load_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_table <= 1'b0;
      load_reset <= 1'b0;
    end else begin
      load_table <= strobe && table_valid;
      load_reset <= strobe && !table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= reset_word;
    end else if (load_table) begin
      applied <= ram_rdata;
    end else if (load_reset) begin
      applied <= reset_word;
    end
  end

  // RING READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      ring_read <= ring_grant;
      ring_ack <= ring_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read) begin
      ring_rdata <= ram_rdata;
    end
  end

endmodule
