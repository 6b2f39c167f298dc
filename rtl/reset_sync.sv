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

  // In test mode the pin drives the domain's reset directly, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : chain[STAGES-1];

endmodule
