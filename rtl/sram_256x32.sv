// Single-port 256x32 SRAM of the kit behind a wrapper; read data follows one cycle after the access.
// The macro clock is gated by the access enable, so the macro sees an edge in exactly the cycles in which it
// is accessed; it samples the same ce at that edge, so what it stores and returns is unchanged. The gate is
// closed while the core reset is asserted and open in scan shift.
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,    // core reset, closes the clock gate
  input  logic        test_en,  // scan enable, opens the clock gate
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic ram_clk;

  clock_gate u_ram_gate (
    .clk     (clk),
    .enable  (ce & rst_n),
    .test_en (test_en),
    .gclk    (ram_clk)
  );

  fakeram7_256x32 u_macro (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
