// Two-port 64x64 register file of the kit behind a wrapper; read data follows one cycle after the read.
// Each port's clock is gated by its own enable, read by re and write by we, so each port sees an edge in
// exactly the cycles in which it is used; the macro samples the same enable at that edge, so what it stores
// and returns is unchanged. Both gates are closed while the core reset is asserted and open in scan shift.
module tpram_64x64 (
  input  logic        clk,
  input  logic        rst_n,    // core reset: closes both clock gates and qualifies the address check
  input  logic        test_en,  // scan enable, opens both clock gates
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (re & rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (we & rst_n),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (we),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

  // Same-address read and write are kept apart by every user once reset has acted
  always_ff @(posedge clk) begin
    assert (!rst_n || !(re && we && raddr == waddr))
      else $error("tpram_64x64: read and write of address %0d in one cycle", raddr);
  end

endmodule
