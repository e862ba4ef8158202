// Configuration and status registers and the scores of the last pass.
module ske_regs #(
  parameter int HYPS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // one access per cycle from the bridge
  input  logic            access,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  input  logic [31:0]     access_data,
  output logic [1:0]      access_status,
  output logic [31:0]     access_read_data,

  output logic            control_enable,
  output logic [15:0]     coarse_start,
  output logic [15:0]     coarse_step,
  output logic [15:0]     fine_step,
  output logic [HYPS-1:0] hyp_enable,

  input  logic            busy,
  input  logic            word_waiting,
  input  logic            word_ready,
  input  logic            fit_flag,
  input  logic            truncated,
  input  logic [15:0]     search_count,
  input  logic [31:0]     result,
  input  logic [31:0]     coarse_result,

  input  logic            score_write,
  input  logic [5:0]      score_write_index,
  input  logic [31:0]     score_write_data
);

  // DEFAULTS
  // The coarse grid runs from -1 to just under +1 sample for every N. The
  // fine spacing of 3/64 sample comes from the reference model's skew sweep
  // and spans two coarse steps on each side of the winner at every size.
  localparam logic [15:0] COARSE_STEP_DEFAULT  = 16'((32768 + HYPS / 2) / HYPS);
  localparam logic [15:0] COARSE_START_DEFAULT = 16'(-(HYPS / 2) * ((32768 + HYPS / 2) / HYPS));
  localparam logic [15:0] FINE_STEP_DEFAULT    = 16'd768;
  localparam logic [31:0] ID_VALUE             = {16'h534B, 8'(HYPS), 8'h02};

  // Hypotheses above 31 have their enables in HYP_ENABLE_HIGH.
  localparam int ENABLE_BITS = (HYPS < 32) ? HYPS : 32;
  localparam int HIGH_BITS   = (HYPS > 32) ? HYPS - 32 : 1;
  localparam int INDEX_WIDTH = $clog2(HYPS);

  localparam logic [7:0] ID_ADDRESS            = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS       = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS        = 8'h02;
  localparam logic [7:0] COARSE_START_ADDRESS  = 8'h03;
  localparam logic [7:0] COARSE_STEP_ADDRESS   = 8'h04;
  localparam logic [7:0] FINE_STEP_ADDRESS     = 8'h05;
  localparam logic [7:0] HYP_ENABLE_ADDRESS    = 8'h06;
  localparam logic [7:0] RESULT_ADDRESS        = 8'h07;
  localparam logic [7:0] COARSE_RESULT_ADDRESS = 8'h08;
  localparam logic [7:0] HYP_ENABLE_HIGH_ADDRESS = 8'h09;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_REFUSED  = 2'd2;

  // SETTINGS
  logic [ENABLE_BITS-1:0] enable_bits;
  logic [HIGH_BITS-1:0]   enable_high_bits;
  logic                   high_present;
  logic                   truncated_seen;
  logic                   stalled;
  logic                   write_allowed;

  generate
    if (HYPS > ENABLE_BITS) begin : g_high_enables
      assign hyp_enable   = {enable_high_bits, enable_bits};
      assign high_present = 1'b1;
    end else begin : g_low_enables
      assign hyp_enable   = enable_bits;
      assign high_present = 1'b0;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      coarse_start   <= COARSE_START_DEFAULT;
      coarse_step    <= COARSE_STEP_DEFAULT;
      fine_step      <= FINE_STEP_DEFAULT;
      enable_bits    <= '1;
      enable_high_bits <= '1;
      truncated_seen <= 1'b0;
      stalled        <= 1'b0;
    end else begin
      if (truncated) begin
        truncated_seen <= 1'b1;
      end
      // the corrector held a skew word back
      if (word_waiting && !word_ready) begin
        stalled <= 1'b1;
      end
      if (access && access_write && write_allowed) begin
        case (access_address)
          CONTROL_ADDRESS:      control_enable <= access_data[0];
          COARSE_START_ADDRESS: coarse_start   <= access_data[15:0];
          COARSE_STEP_ADDRESS:  coarse_step    <= access_data[15:0];
          FINE_STEP_ADDRESS:    fine_step      <= access_data[15:0];
          HYP_ENABLE_ADDRESS:   enable_bits    <= access_data[ENABLE_BITS-1:0];
          HYP_ENABLE_HIGH_ADDRESS: enable_high_bits <= access_data[HIGH_BITS-1:0];
          default: begin
          end
        endcase
      end
    end
  end

  // SCORES
  // Each word has its own clock gate, and the words share one data bus.
  logic [HYPS-1:0][31:0] scores;
  logic [31:0]           score_next;

  assign score_next = rst_n ? score_write_data : 32'd0;

  for (genvar g = 0; g < HYPS; g++) begin : g_score
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word;

    assign word_enable = ~rst_n | (score_write & (score_write_index == 6'(g)));

    ske_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= score_next;
    end

    assign scores[g] = word;
  end

  // READ AND DECODE
  logic                   score_address;
  logic [INDEX_WIDTH-1:0] score_select;

  assign score_select  = access_address[INDEX_WIDTH-1:0];
  assign score_address = (access_address[7:6] == 2'b01) && (access_address[5:0] < 6'(HYPS));

  always_comb begin
    access_read_data = 32'd0;
    access_status    = STATUS_DONE;
    write_allowed    = 1'b0;
    case (access_address)
      ID_ADDRESS: begin
        access_read_data = ID_VALUE;
      end
      CONTROL_ADDRESS: begin
        access_read_data = {31'd0, control_enable};
        write_allowed    = 1'b1;
      end
      STATUS_ADDRESS: begin
        access_read_data = {search_count, 11'd0, stalled, truncated_seen, fit_flag, word_waiting, busy};
      end
      COARSE_START_ADDRESS: begin
        access_read_data = {16'd0, coarse_start};
        write_allowed    = 1'b1;
      end
      COARSE_STEP_ADDRESS: begin
        access_read_data = {16'd0, coarse_step};
        write_allowed    = 1'b1;
      end
      FINE_STEP_ADDRESS: begin
        access_read_data = {16'd0, fine_step};
        write_allowed    = 1'b1;
      end
      HYP_ENABLE_ADDRESS: begin
        access_read_data = 32'(enable_bits);
        write_allowed    = 1'b1;
      end
      RESULT_ADDRESS: begin
        access_read_data = result;
      end
      COARSE_RESULT_ADDRESS: begin
        access_read_data = coarse_result;
      end
      HYP_ENABLE_HIGH_ADDRESS: begin
        if (high_present) begin
          access_read_data = 32'(enable_high_bits);
          write_allowed    = 1'b1;
        end else begin
          access_status = STATUS_REFUSED;
        end
      end
      default: begin
        if (score_address) begin
          access_read_data = scores[score_select];
        end else begin
          access_status = STATUS_REFUSED;
        end
      end
    endcase

    // a refused request reads as zero
    if (access_write && !write_allowed) begin
      access_status    = STATUS_REFUSED;
      access_read_data = 32'd0;
    end
  end

endmodule
