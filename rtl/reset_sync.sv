// Reset synchronizer: asynchronous assertion, release after STAGES clock edges.
module reset_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // Test mode holds the domain out of reset, so scan alone sets the state. An OR keeps the raw
  // pin away from the domain's reset net, which a bypass multiplexer would not.
  assign rst_n_out = chain[STAGES-1] | test_mode;

endmodule
