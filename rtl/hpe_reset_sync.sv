// Reset synchronizer giving an active-high synchronous reset.
module hpe_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0     // assert through the flops' clear
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  if (ASYNC_ASSERT) begin : g_clear
    // The pin clears all three flops at once, so the reset rises without a
    // clock edge and a pulse between two edges still holds it for three
    // edges. These are the only flops outside the scan chains, because the
    // library has no scan flop with a clear.
    logic [2:0] stages;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stages <= 3'b000;
      end else begin
        stages <= {stages[1:0], 1'b1};
      end
    end

    assign rst_out = !stages[2];
  end else begin : g_sample
    // Sampled like data, so the clock must run for a reset to take effect.
    logic rst_n_sync;

    hpe_sync #(.WIDTH(1)) u_sync (
      .clk (clk),
      .d   (rst_n_in),
      .q   (rst_n_sync)
    );

    always_ff @(posedge clk) begin
      rst_out <= !rst_n_sync;
    end
  end

endmodule
