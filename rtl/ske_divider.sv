// Sequential non-restoring divider, one quotient bit per cycle.
module ske_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH  = 36,
  parameter int QUOTIENT_WIDTH = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // the quotient must fit QUOTIENT_WIDTH bits
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,

  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);
  localparam int SUM_WIDTH   = DIVISOR_WIDTH + 2;

  logic                      running;
  logic [COUNT_WIDTH-1:0]    remaining;
  logic [DIVISOR_WIDTH:0]    partial;        // signed, from -divisor to divisor - 1
  logic [QUOTIENT_WIDTH-1:0] low_bits;       // dividend bits still to bring down
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic                      negative;
  logic [SUM_WIDTH-1:0]      trial;
  logic [SUM_WIDTH-1:0]      addend;
  logic [DIVISOR_WIDTH:0]    next_partial;

  // STEP
  // A negative partial remainder adds the divisor back in the next step in
  // place of a restore, so no choice follows the adder. The sign of each new
  // partial remainder is the quotient bit.
  assign negative     = partial[DIVISOR_WIDTH];
  assign trial        = {partial, low_bits[QUOTIENT_WIDTH-1]};
  assign addend       = SUM_WIDTH'(divisor_held) ^ {SUM_WIDTH{~negative}};
  assign next_partial = (DIVISOR_WIDTH + 1)'(trial + addend + {{(SUM_WIDTH - 1){1'b0}}, ~negative});

  // CLOCK GATE
  // Open from the start until done has fallen again, and in reset.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = start || running || done || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      remaining <= '0;
      done      <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      remaining <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      done      <= 1'b0;
    end else if (running) begin
      running   <= (remaining != COUNT_WIDTH'(1));
      remaining <= remaining - COUNT_WIDTH'(1);
      done      <= (remaining == COUNT_WIDTH'(1));
    end else begin
      done      <= 1'b0;
    end
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    if (start) begin
      partial      <= (DIVISOR_WIDTH + 1)'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      low_bits     <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
      quotient     <= '0;
    end else if (running) begin
      partial  <= next_partial;
      low_bits <= {low_bits[QUOTIENT_WIDTH-2:0], 1'b0};
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], ~next_partial[DIVISOR_WIDTH]};
    end
  end

endmodule
