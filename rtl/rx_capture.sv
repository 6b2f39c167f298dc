// Double-data-rate capture flops of one converter lane.
module rx_capture (
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  output logic [31:0] word       // {odd, even}, written into the FIFO at the next rising edge
);

  logic [15:0] even;  // sample presented around the rising edge
  logic [15:0] odd;   // sample presented around the falling edge

  always_ff @(posedge rx_clk) begin
    even <= rx_data;
  end

  always_ff @(negedge rx_clk) begin
    odd <= rx_data;
  end

  assign word = {odd, even};

endmodule
