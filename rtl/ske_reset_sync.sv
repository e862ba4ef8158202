// Reset synchronizer: asserted at once, released on the second edge.
module ske_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // These two flops keep their asynchronous clear, so they stay out of the
  // scan chains (no scan flop of the kit has one).
  logic meta;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta  <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
