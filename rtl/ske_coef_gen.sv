// Interpolator coefficients of one pass, one hypothesis per cycle.
module ske_coef_gen #(
  parameter int HYPS      = 32,
  parameter int ACC_WIDTH = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // base, step and enable hold while the pass is generated
  input  logic                        start,
  input  logic signed [ACC_WIDTH-1:0] base,     // exact delay of hypothesis 0
  input  logic signed [15:0]          step,
  input  logic [HYPS-1:0]             enable,

  output logic                        coef_valid,
  output logic [5:0]                  coef_index,
  output logic [34:0]                 coef_data,
  output logic [15:0]                 gain,     // CORR of the same word
  output logic                        done      // with the last word
);

  localparam int         INDEX_WIDTH = $clog2(HYPS);
  localparam logic [5:0] LAST_INDEX  = 6'(HYPS - 1);

  // CLOCK GATE
  // Open while a pass is generated, until the last word's valid has fallen,
  // and in reset.
  logic                        acc_valid;
  logic                        phase_valid;
  logic                        gated_clk;
  logic                        gate_enable;

  assign gate_enable = start || acc_valid || phase_valid || coef_valid || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // DELAY ACCUMULATOR
  // The delay is accumulated without limits and saturated per hypothesis,
  // which gives sat16(base + g * step) without a multiplier.
  logic [5:0]                  acc_index;
  logic signed [ACC_WIDTH-1:0] acc_delay;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_index <= '0;
    end else if (start) begin
      acc_valid <= 1'b1;
      acc_index <= '0;
    end else if (acc_valid) begin
      acc_valid <= (acc_index != LAST_INDEX);
      acc_index <= acc_index + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      acc_delay <= base;
    end else if (acc_valid) begin
      acc_delay <= acc_delay + ACC_WIDTH'(step);
    end
  end

  // PHASE CODE
  logic signed [15:0] delay;
  logic signed [10:0] phase_wide;
  logic signed [9:0]  phase_code;

  always_comb begin
    if (acc_delay > ACC_WIDTH'(32767)) begin
      delay = 16'sh7FFF;
    end else if (acc_delay < -ACC_WIDTH'(32768)) begin
      delay = -16'sh8000;
    end else begin
      delay = acc_delay[15:0];
    end
  end

  assign phase_wide = 11'((17'(delay) + 17'sd32) >>> 6);
  assign phase_code = (phase_wide > 11'sd511) ? 10'sd511 : phase_wide[9:0];

  logic [5:0] phase_index;
  logic [9:0] phase;
  logic       phase_enable;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= acc_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (acc_valid) begin
      phase_index  <= acc_index;
      phase        <= phase_code;
      phase_enable <= enable[acc_index[INDEX_WIDTH-1:0]];
    end
  end

  // TABLE LOOKUP
  logic [31:0] taps;
  logic [15:0] corr;
  logic [1:0]  whole_delay;

  ske_coef_rom u_coef_rom (
    .phase (phase[7:0]),
    .taps  (taps),
    .corr  (corr)
  );

  // m = 1 - k, with k the signed top two bits of the phase code
  assign whole_delay = 2'b01 - phase[9:8];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      done       <= 1'b0;
    end else begin
      coef_valid <= phase_valid;
      done       <= phase_valid & (phase_index == LAST_INDEX);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase_valid) begin
      coef_index <= phase_index;
      coef_data  <= {phase_enable, whole_delay, taps};
      gain       <= corr;
    end
  end

endmodule
