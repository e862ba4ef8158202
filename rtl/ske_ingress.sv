// Sample port at the west edge: port registers, window framing and smp_ready.
module ske_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        smp_ready,

  input  logic        arm,            // pass loaded in every tile
  output logic        accept,         // this edge takes a beat into the window
  output logic        window_closed,  // the last beat has left the port register
  output logic        truncated,      // that beat was the 8,192nd without smp_last

  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [15:0] beat_i,
  output logic [15:0] beat_q
);

  localparam int COUNT_WIDTH = 13;
  localparam logic [COUNT_WIDTH-1:0] LIMIT_MINUS_TWO = COUNT_WIDTH'(8190);

  logic                   window_open;
  logic [COUNT_WIDTH-1:0] beat_count;   // beats of the open window
  logic                   at_limit;     // the next beat would be the 8,192nd
  logic                   take;
  logic                   forced_last;
  logic                   close;

  // FRAMING
  // The pins are decoded before the port register so that smp_ready falls
  // right after the edge that takes the closing beat.
  assign take        = smp_valid & smp_ready;
  assign accept      = take & (smp_first | window_open);
  assign forced_last = at_limit & ~smp_first;
  assign close       = accept & (smp_last | forced_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready     <= 1'b0;
      window_open   <= 1'b0;
      beat_count    <= '0;
      at_limit      <= 1'b0;
      window_closed <= 1'b0;
      truncated     <= 1'b0;
    end else begin
      window_closed <= close;
      truncated     <= close & ~smp_last;

      if (close) begin
        smp_ready <= 1'b0;
      end else if (arm) begin
        smp_ready <= 1'b1;
      end

      if (accept) begin
        window_open <= ~close;
        at_limit    <= ~smp_first & (beat_count == LIMIT_MINUS_TWO);
        if (smp_first) begin
          beat_count <= COUNT_WIDTH'(1);
        end else begin
          beat_count <= beat_count + COUNT_WIDTH'(1);
        end
      end
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= accept & smp_first;
      beat_last  <= close;
    end
  end

  // The samples are registered on every edge, which keeps the take decision
  // off their enables.
  always_ff @(posedge clk) begin
    beat_i <= smp_i;
    beat_q <= smp_q;
  end

endmodule
