// Header acceptance from the dispatcher stream into the window and delay buffer.
module hpe_ingress #(
  parameter int NUM_CORES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [63:0]  in_meta,

  input  logic         slot_start_next,

  output logic         hdr_start,
  output logic [7:0]   hdr_pkt,
  output logic [2:0]   hdr_core,

  output logic         win_we,
  output logic         win_sel,
  output logic [1:0]   win_beat,
  output logic [255:0] win_data,

  output logic         db_we,
  output logic [5:0]   db_waddr,
  output logic [255:0] db_wdata,

  output logic         rec_valid,
  output logic [7:0]   rec_pkt,
  output logic [2:0]   rec_core,
  output logic [7:0]   rec_len,
  output logic [2:0]   rec_beats,
  output logic         rec_trunc,
  output logic         rec_long,
  output logic [63:0]  rec_meta
);

  localparam logic [2:0] LAST_CORE = 3'(NUM_CORES - 1);

  // ACCEPTANCE
  // in_tready is the OR of three flops that say what a beat in this cycle is.
  logic take_first;           // first cycle of a slot
  logic take_beat;            // later beat of the open header
  logic take_drop;            // discarded beat
  logic first_accept;
  logic beat_accept;
  logic drop_accept;
  logic header_accept;

  assign first_accept  = in_tvalid && take_first;
  assign beat_accept   = in_tvalid && take_beat;
  assign drop_accept   = in_tvalid && take_drop;
  assign header_accept = first_accept || beat_accept;

  // HEADER STATE
  logic       window_open;        // offsets 1 to 8 of a header
  logic [3:0] offset;
  logic [2:0] beats;
  logic       got_last;
  logic       long_flag;
  logic       trunc_flag;
  logic       discard;
  logic [7:0] count_pkt;          // header number k mod 256 of the next header
  logic [2:0] count_core;

  logic       window_open_next;
  logic [3:0] offset_next;
  logic [2:0] beats_next;
  logic       got_last_next;
  logic       long_next;
  logic       trunc_next;
  logic       discard_next;

  always_comb begin
    window_open_next = window_open;
    offset_next      = offset;
    beats_next       = beats;
    got_last_next    = got_last;
    long_next        = long_flag;
    trunc_next       = trunc_flag;
    discard_next     = discard;

    if (drop_accept && in_tlast) begin
      discard_next = 1'b0;
    end

    if (first_accept) begin
      window_open_next = 1'b1;
      offset_next      = 4'd1;
      beats_next       = 3'd1;
      got_last_next    = in_tlast;
      long_next        = 1'b0;
      trunc_next       = 1'b0;
    end else if (window_open) begin
      offset_next = offset + 4'd1;
      if (beat_accept) begin
        beats_next    = beats + 3'd1;
        got_last_next = in_tlast;
        if (beats == 3'd3 && !in_tlast) begin
          long_next    = 1'b1;
          discard_next = 1'b1;
        end
      end
      if (offset == 4'd7 && !got_last_next && beats_next != 3'd4) begin
        trunc_next   = 1'b1;
        discard_next = 1'b1;
      end
      if (offset == 4'd8) begin
        window_open_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      offset      <= 4'd0;
      beats       <= 3'd0;
      got_last    <= 1'b0;
      long_flag   <= 1'b0;
      trunc_flag  <= 1'b0;
      discard     <= 1'b0;
      count_pkt   <= 8'd0;
      count_core  <= 3'd0;
    end else begin
      window_open <= window_open_next;
      offset      <= offset_next;
      beats       <= beats_next;
      got_last    <= got_last_next;
      long_flag   <= long_next;
      trunc_flag  <= trunc_next;
      discard     <= discard_next;
      if (first_accept) begin
        count_pkt  <= count_pkt + 8'd1;
        count_core <= (count_core == LAST_CORE) ? 3'd0 : count_core + 3'd1;
      end
    end
  end

  logic take_first_next;
  logic take_beat_next;

  assign take_first_next = slot_start_next && run && !discard_next && !window_open_next;
  assign take_beat_next  = window_open_next && offset_next <= 4'd7 && beats_next != 3'd4 && !got_last_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_first <= 1'b0;
      take_beat  <= 1'b0;
      take_drop  <= 1'b0;
      in_tready  <= 1'b0;
    end else begin
      take_first <= take_first_next;
      take_beat  <= take_beat_next;
      take_drop  <= discard_next;
      in_tready  <= take_first_next || take_beat_next || discard_next;
    end
  end

  // HEADER START
  logic [7:0]  cur_pkt;
  logic [2:0]  cur_core;
  logic [63:0] cur_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_start <= 1'b0;
    end else begin
      hdr_start <= first_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      cur_pkt  <= count_pkt;
      cur_core <= count_core;
      cur_meta <= in_meta;
    end
  end

  assign hdr_pkt  = cur_pkt;
  assign hdr_core = cur_core;

  // BEAT PIPELINE
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [255:0] beat_data;
  logic [31:0]  last_keep;    // tkeep of the last header beat

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      win_we     <= 1'b0;
      db_we      <= 1'b0;
    end else begin
      beat_valid <= header_accept;
      win_we     <= beat_valid;
      db_we      <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      beat_index <= first_accept ? 2'd0 : beats[1:0];
      beat_data  <= in_tdata;
      last_keep  <= in_tkeep;
    end
    if (beat_valid) begin
      win_beat <= beat_index;
      win_data <= beat_data;
      db_waddr <= {cur_pkt[3:0], beat_index};
    end
  end

  // The window and the delay buffer take the same beat register.
  assign win_sel  = cur_pkt[0];
  assign db_wdata = win_data;

  // HEADER RECORD
  logic [5:0] keep_count;

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 32; b++) begin
      keep_count += 6'(last_keep[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= window_open && offset == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (window_open && offset == 4'd8) begin
      rec_len <= {beats - 3'd1, 5'd0} + 8'(keep_count);
    end
  end

  // These hold from the header's start until the next header, long after cycle 9.
  assign rec_pkt   = cur_pkt;
  assign rec_core  = cur_core;
  assign rec_beats = beats;
  assign rec_trunc = trunc_flag;
  assign rec_long  = long_flag;
  assign rec_meta  = cur_meta;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(take_first) + 32'(take_beat) + 32'(take_drop) <= 1)
        else $error("ready flops overlap");
      assert (!(rec_valid && (rec_beats == 3'd0 || rec_beats > 3'd4 || rec_len > 8'd128)))
        else $error("header record out of range");
    end
  end

endmodule
