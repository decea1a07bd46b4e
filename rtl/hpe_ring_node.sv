// Configuration ring node of the engine.
module hpe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [4:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_err,
  input  logic [31:0] rsp_rdata,
  input  logic        engine_in_reset
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  logic ring_rst_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // FLIT FIELDS
  logic [4:0]  in_node;
  logic        in_resp;
  logic [1:0]  in_op;
  logic [6:0]  in_tag;
  logic [15:0] in_addr;
  logic [31:0] in_data;

  assign in_node = ring_in_data[63:59];
  assign in_resp = ring_in_data[58];
  assign in_op   = ring_in_data[57:56];
  assign in_tag  = ring_in_data[54:48];
  assign in_addr = ring_in_data[47:32];
  assign in_data = ring_in_data[31:0];

  // COMMAND STATE
  typedef enum logic [1:0] {
    IDLE,
    SETTLE,                   // command waits out the reset synchronizer
    BUSY,                     // the bridge has the command
    REPLY                     // response waits for a free slot
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;  // cycles since the command was taken
  logic        settled;
  logic [1:0]  op;
  logic [6:0]  tag;
  logic [15:0] addr;
  logic        err;
  logic [31:0] data;
  logic        take;
  logic        send;
  logic        passes;

  // A node in reset takes nothing and forwards every flit, so a command for it
  // returns to its sender, which sends it again.
  assign take   = !ring_rst_q && ring_in_valid && !in_resp && in_node == ring_node_id && state == IDLE;
  assign passes = ring_in_valid && !take;
  assign send   = !ring_rst_q && state == REPLY && !ring_in_valid;

  // ring_rst_q lags ring_rst_n by four cycles (reset synchronizer and
  // ring_rst_q). A reset that shows up within three cycles of a take was
  // released before the command was sent, so it clears the node but keeps the
  // command, which must still be answered. A later reset drops the command.
  assign settled = settle_count >= 2'd2;

  always_ff @(posedge ring_clk) begin
    if (state == SETTLE) begin
      settle_count <= settle_count + 2'd1;
    end else begin
      settle_count <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_q) begin
      cmd_valid <= 1'b0;
      if (state == SETTLE && settle_count != 2'd3) begin
        state <= SETTLE;
      end else begin
        state <= IDLE;
      end
    end else begin
      cmd_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled) begin
            if (engine_in_reset || (op != OP_READ && op != OP_WRITE)) begin
              state <= REPLY;
            end else begin
              cmd_valid <= 1'b1;
              state     <= BUSY;
            end
          end
        end
        BUSY: begin
          if (engine_in_reset || rsp_valid) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A response still waiting when the engine goes into reset turns into an
  // error, as does one for a command the bridge was holding.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      op        <= in_op;
      tag       <= in_tag;
      addr      <= in_addr;
      err       <= 1'b1;
      data      <= 32'd0;
      cmd_we    <= in_op == OP_WRITE;
      cmd_addr  <= in_addr;
      cmd_wdata <= in_data;
    end else if (state != IDLE && engine_in_reset) begin
      err  <= 1'b1;
      data <= 32'd0;
    end else if (state == BUSY && rsp_valid) begin
      err  <= rsp_err;
      data <= rsp_rdata;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= passes || send;
  end

  always_ff @(posedge ring_clk) begin
    if (passes) begin
      ring_out_data <= ring_in_data;
    end else if (send) begin
      ring_out_data <= {ring_node_id, 1'b1, op, err, tag, addr, data};
    end
  end

  // ASSERTIONS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      assert (!(rsp_valid && (state != BUSY || engine_in_reset)))
        else $error("bridge response without a command");
    end
  end

endmodule
