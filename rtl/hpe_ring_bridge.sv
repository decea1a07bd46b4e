// Clock-domain bridge between the ring node and the configuration bus.
module hpe_ring_bridge (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        cmd_valid,
  input  logic        cmd_we,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic        rsp_err,
  output logic [31:0] rsp_rdata,
  output logic        engine_in_reset,

  // Engine side
  input  logic        clk,
  input  logic        rst,
  output logic        bridge_rst,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata
);

  // HANDSHAKE SIGNALS
  // Commands use req/ack. Each side's reset is passed on with its own
  // request, which is held until the other side acknowledges it.
  logic ring_req;             // ring: command payload valid
  logic ring_req_seen;        // engine copy
  logic eng_ack;              // engine: response payload valid
  logic eng_ack_seen;         // ring copy
  logic eng_rst_req;          // engine: reset to pass on
  logic eng_rst_seen;         // ring copy
  logic eng_rst_ack_seen;     // engine copy of engine_in_reset
  logic ring_rst_req;         // ring: reset to pass on
  logic ring_rst_seen;        // engine copy
  logic ring_rst_ack;         // engine: ring reset taken
  logic ring_rst_ack_seen;    // ring copy

  hpe_sync #(.WIDTH(3)) u_sync_engine (
    .clk (clk),
    .d   ({ring_req, engine_in_reset, ring_rst_req}),
    .q   ({ring_req_seen, eng_rst_ack_seen, ring_rst_seen})
  );

  hpe_sync #(.WIDTH(3)) u_sync_ring (
    .clk (ring_clk),
    .d   ({eng_ack, eng_rst_req, ring_rst_ack}),
    .q   ({eng_ack_seen, eng_rst_seen, ring_rst_ack_seen})
  );

  typedef enum logic [1:0] {
    RESET_IDLE,
    RESET_REQ,
    RESET_RELEASE
  } reset_state_t;

  // RING SIDE
  logic ring_rst_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // Ring reset handshake
  reset_state_t ring_reset_state;
  reset_state_t ring_reset_next;
  logic         ring_reset_again;
  logic         ring_reset_busy;

  always_comb begin
    ring_reset_next = ring_reset_state;
    case (ring_reset_state)
      RESET_IDLE: begin
        if (ring_rst_q) begin
          ring_reset_next = RESET_REQ;
        end
      end
      RESET_REQ: begin
        if (ring_rst_ack_seen && !ring_rst_q) begin
          ring_reset_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        if (!ring_rst_ack_seen) begin
          ring_reset_next = (ring_reset_again || ring_rst_q) ? RESET_REQ : RESET_IDLE;
        end
      end
      default: begin
        ring_reset_next = RESET_REQ;
      end
    endcase
  end

  // The request crosses to the engine straight from a flop, so that no
  // decoding glitch reaches the synchronizer.
  always_ff @(posedge ring_clk) begin
    ring_reset_state <= ring_reset_next;
    ring_rst_req     <= ring_reset_next == RESET_REQ;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset_state != RESET_RELEASE) begin
      ring_reset_again <= 1'b0;
    end else if (ring_rst_q) begin
      ring_reset_again <= 1'b1;
    end
  end

  assign ring_reset_busy = ring_reset_state != RESET_IDLE;

  // Engine reset seen from the ring. engine_in_reset is also the
  // acknowledge of the engine's reset request.
  always_ff @(posedge ring_clk) begin
    engine_in_reset <= eng_rst_seen;
  end

  // Commands
  // A command that meets an engine reset is dropped here one cycle before the
  // node, through engine_in_reset, answers it with an error. A new request
  // waits for the last acknowledge to fall and for the engine side to take
  // any ring reset.
  logic        pending;
  logic        abort;
  logic        cmd_we_q;
  logic [15:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        eng_rsp_err;   // engine: response payload
  logic [31:0] eng_rsp_rdata;

  assign abort = eng_rst_seen || engine_in_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_q) begin
      pending   <= 1'b0;
      ring_req  <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      if (abort) begin
        pending  <= 1'b0;
        ring_req <= 1'b0;
      end else if (cmd_valid) begin
        pending <= 1'b1;
      end else if (pending && !ring_req && !eng_ack_seen && !ring_reset_busy) begin
        pending  <= 1'b0;
        ring_req <= 1'b1;
      end else if (ring_req && eng_ack_seen) begin
        ring_req  <= 1'b0;
        rsp_valid <= 1'b1;
      end
    end
  end

  // The payload only changes while no request is up.
  always_ff @(posedge ring_clk) begin
    if (cmd_valid) begin
      cmd_we_q    <= cmd_we;
      cmd_addr_q  <= cmd_addr;
      cmd_wdata_q <= cmd_wdata;
    end
    if (ring_req && eng_ack_seen) begin
      rsp_err   <= eng_rsp_err;
      rsp_rdata <= eng_rsp_rdata;
    end
  end

  // ENGINE SIDE
  // This side reacts to rst in its first cycle, so that the acknowledge
  // falls and the reset request rises on the same edge.
  reset_state_t eng_reset_state;
  reset_state_t eng_reset_next;
  logic         eng_reset_again;
  logic         eng_reset;

  always_comb begin
    eng_reset_next = eng_reset_state;
    case (eng_reset_state)
      RESET_IDLE: begin
        if (rst) begin
          eng_reset_next = RESET_REQ;
        end
      end
      RESET_REQ: begin
        if (eng_rst_ack_seen && !rst) begin
          eng_reset_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        if (!eng_rst_ack_seen) begin
          eng_reset_next = (eng_reset_again || rst) ? RESET_REQ : RESET_IDLE;
        end
      end
      default: begin
        eng_reset_next = RESET_REQ;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    eng_reset_state <= eng_reset_next;
    eng_rst_req     <= eng_reset_next == RESET_REQ;
    bridge_rst      <= rst || eng_reset_next != RESET_IDLE;
    if (eng_reset_state != RESET_RELEASE) begin
      eng_reset_again <= 1'b0;
    end else if (rst) begin
      eng_reset_again <= 1'b1;
    end
  end

  assign eng_reset = rst || bridge_rst;

  // Commands
  typedef enum logic [1:0] {
    ENG_IDLE,
    ENG_BUSY,
    ENG_ACK,
    ENG_DRAIN                 // response dropped after a ring reset
  } eng_state_t;

  eng_state_t eng_state;
  logic       drop;

  always_ff @(posedge clk) begin
    if (eng_reset) begin
      eng_state <= ENG_IDLE;
      eng_ack   <= 1'b0;
      bus_valid <= 1'b0;
      drop      <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (eng_state)
        ENG_IDLE: begin
          drop <= 1'b0;
          if (ring_req_seen && !ring_rst_seen) begin
            bus_valid <= 1'b1;
            eng_state <= ENG_BUSY;
          end
        end
        ENG_BUSY: begin
          if (ring_rst_seen || !ring_req_seen) begin
            drop <= 1'b1;
          end
          if (bus_done) begin
            if (drop || ring_rst_seen || !ring_req_seen) begin
              eng_state <= ENG_DRAIN;
            end else begin
              eng_ack   <= 1'b1;
              eng_state <= ENG_ACK;
            end
          end
        end
        ENG_ACK: begin
          if (!ring_req_seen) begin
            eng_ack   <= 1'b0;
            eng_state <= ENG_IDLE;
          end
        end
        ENG_DRAIN: begin
          if (!ring_req_seen) begin
            eng_state <= ENG_IDLE;
          end
        end
        default: begin
          eng_state <= ENG_IDLE;
        end
      endcase
    end
  end

  // The ring payload has been stable since before the request was seen.
  always_ff @(posedge clk) begin
    if (eng_state == ENG_IDLE && ring_req_seen) begin
      bus_we    <= cmd_we_q;
      bus_addr  <= cmd_addr_q;
      bus_wdata <= cmd_wdata_q;
    end
    if (eng_state == ENG_BUSY && bus_done) begin
      eng_rsp_err   <= bus_err;
      eng_rsp_rdata <= bus_rdata;
    end
  end

  // The ring reset is taken once no command is left on this side.
  always_ff @(posedge clk) begin
    ring_rst_ack <= ring_rst_seen && (ring_rst_ack || (eng_state == ENG_IDLE && !ring_req_seen));
  end

  // ASSERTIONS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      assert (!(cmd_valid && (pending || ring_req)))
        else $error("command payload changed under a request");
    end
  end

  always_ff @(posedge clk) begin
    if (!eng_reset) begin
      assert (!(bus_done && eng_state != ENG_BUSY))
        else $error("bus answer without an access");
    end
  end

endmodule
