// Two-port 64x64 register file of the kit behind a wrapper; read data follows one cycle after the read.
module tpram_64x64 (
  input  logic        clk,
  input  logic        rst_n,  // only qualifies the address check
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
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
