// Register ring node: forwards frames, takes requests addressed to it and answers them.
module ske_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        issue,
  output logic        issue_write,
  output logic [7:0]  issue_address,
  output logic [31:0] issue_data,
  input  logic        bridge_ready,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [2:0] LAST_BYTE = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    PENDING,
    WAIT,
    RESPOND
  } node_state_t;

  typedef enum logic [1:0] {
    FORWARD,
    TAKE,
    DROP
  } frame_mode_t;

  node_state_t state;
  frame_mode_t frame_mode;
  frame_mode_t byte_mode;
  logic        holding;

  // INPUT REGISTER
  // The input register and its framing run through a ring reset, so that a
  // frame sent right after ring_rst_n rises keeps its byte 0, which arrives
  // while the synchronized reset is still low. Only after power-up may the
  // node wake inside a frame, so it takes no byte until the ring has been
  // idle for a cycle.
  logic       aligned;
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;    // byte number within its frame
  logic       in_request;     // the frame of this byte is a request

  always_ff @(posedge ring_clk) begin
    aligned  <= aligned | ~ring_in_valid;
    in_valid <= ring_in_valid & aligned;
    in_data  <= ring_in_data;
    if (in_valid && in_position != LAST_BYTE) begin
      in_position <= in_position + 3'd1;
    end else begin
      in_position <= '0;
    end
  end

  // FRAME DECISION
  // The decision is taken while byte 0 is in the input register and the hop
  // count is on the pins, so byte 0 can still be forwarded or held back.
  assign holding = (state != IDLE);

  always_comb begin
    if (in_position != 3'd0) begin
      byte_mode = frame_mode;
    end else if (holding) begin
      byte_mode = DROP;
    end else if (!in_data[7] && ring_in_valid && ring_in_data == 8'd0) begin
      byte_mode = TAKE;
    end else begin
      byte_mode = FORWARD;
    end
  end

  always_ff @(posedge ring_clk) begin
    // the rest of a frame that the reset cut is dropped
    if (!ring_rst_n) begin
      frame_mode <= DROP;
      in_request <= 1'b0;
    end else if (in_valid && in_position == 3'd0) begin
      frame_mode <= byte_mode;
      in_request <= ~in_data[7];
    end
  end

  // REQUEST CAPTURE
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        frame_complete;
  logic        frame_cut;

  assign frame_complete = (state == RECEIVE) && in_valid && (in_position == LAST_BYTE);
  assign frame_cut      = (state == RECEIVE) && !in_valid;

  always_ff @(posedge ring_clk) begin
    if (in_valid && byte_mode == TAKE) begin
      case (in_position)
        3'd0: request_write   <= in_data[0];
        3'd2: request_address <= in_data;
        default: begin
          if (in_position >= 3'd3) begin
            request_data <= {request_data[23:0], in_data};
          end
        end
      endcase
    end
  end

  assign issue         = (state == PENDING) && bridge_ready;
  assign issue_write   = request_write;
  assign issue_address = request_address;
  assign issue_data    = request_data;

  // NODE STATE
  logic [2:0] respond_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state        <= IDLE;
      respond_byte <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid && byte_mode == TAKE) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (frame_complete) begin
            state <= PENDING;
          end else if (frame_cut) begin
            state <= IDLE;
          end
        end

        PENDING: begin
          if (bridge_ready) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (response_valid) begin
            respond_byte <= '0;
            state        <= RESPOND;
          end
        end

        RESPOND: begin
          respond_byte <= respond_byte + 3'd1;
          if (respond_byte == LAST_BYTE) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE BYTES
  logic [31:0] answer;
  logic [7:0]  response_byte;

  assign answer = request_write ? request_data : response_data;

  always_comb begin
    case (respond_byte)
      3'd0:    response_byte = {1'b1, 1'b0, response_status, 3'b000, request_write};
      3'd1:    response_byte = 8'd0;
      3'd2:    response_byte = request_address;
      3'd3:    response_byte = answer[31:24];
      3'd4:    response_byte = answer[23:16];
      3'd5:    response_byte = answer[15:8];
      default: response_byte = answer[7:0];
    endcase
  end

  // OUTPUT REGISTER
  // A forwarded request goes on with its hop count lowered by one.
  logic forward_byte;
  logic lower_hop;

  assign forward_byte = in_valid && byte_mode == FORWARD;
  assign lower_hop    = in_request && in_position == 3'd1;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_byte;
    end else if (forward_byte) begin
      ring_out_valid <= 1'b1;
      if (lower_hop) begin
        ring_out_data <= in_data - 8'd1;
      end else begin
        ring_out_data <= in_data;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
