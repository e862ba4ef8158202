// Four-phase request and acknowledge between the ring node and the registers.
module ske_ring_bridge (
  // RING HALF
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        issue,
  input  logic        issue_write,
  input  logic [7:0]  issue_address,
  input  logic [31:0] issue_data,
  output logic        ring_ready,
  output logic        response_valid,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,

  // CORE HALF
  input  logic        clk,
  input  logic        bridge_rst_n,     // ring reset synchronized into clk
  input  logic        core_rst_n,       // registers in reset while low

  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  // RING HALF
  // The request is held in registers without reset, so a request that the
  // core has already seen stays whole through a ring reset. After a reset
  // the ring half waits for the acknowledge to fall before it takes another.
  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    REQUEST
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // The ring half's own reset must not clear this synchronizer, or the ring
  // half would take the acknowledge of an old request as fallen.
  ske_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  assign ring_ready = (ring_state == IDLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state     <= RELEASE;
      request        <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (ring_state)
        RELEASE: begin
          if (!acknowledge_ring) begin
            ring_state <= IDLE;
          end
        end

        IDLE: begin
          if (issue) begin
            request    <= 1'b1;
            ring_state <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_ring) begin
            request        <= 1'b0;
            response_valid <= 1'b1;
            ring_state     <= RELEASE;
          end
        end

        default: begin
          ring_state <= RELEASE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == IDLE && issue) begin
      request_write   <= issue_write;
      request_address <= issue_address;
      request_data    <= issue_data;
    end
  end

  // The core half holds its answer while the acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (ring_state == REQUEST && acknowledge_ring) begin
      response_status <= answer_status;
      response_data   <= answer_data;
    end
  end

  // CORE HALF
  // Reset only by the ring reset, so a core reset never cuts a handshake.
  // A request is performed in a single cycle, and while the registers are in
  // reset it is answered with status 1 and nothing is done.
  logic request_core;
  logic perform;

  ske_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign perform        = request_core & ~acknowledge & bridge_rst_n;
  assign access         = perform & core_rst_n;
  assign access_write   = request_write;
  assign access_address = request_address;
  assign access_data    = request_data;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      if (core_rst_n) begin
        answer_status <= access_status;
        answer_data   <= access_read_data;
      end else begin
        answer_status <= STATUS_IN_RESET;
        answer_data   <= 32'd0;
      end
    end
  end

endmodule
