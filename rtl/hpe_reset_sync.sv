// Reset synchronizer giving an active-high synchronous reset.
module hpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_n_sync;

  // The input is sampled like data because the library has no flop with an
  // asynchronous reset, so the clock must run for a reset to take effect.
  hpe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_out <= !rst_n_sync;
  end

endmodule
