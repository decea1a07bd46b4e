// Egress registers that send the edited header's beats back to back.
module hpe_modifier_egress (
  input  logic          clk,
  input  logic          rst,

  input  logic          out_start,
  input  logic          out_window,
  input  logic [1:0]    out_last_beat,
  input  logic [31:0]   out_last_keep,  // tkeep of the last beat
  input  logic [63:0]   out_status,     // out_meta of the header
  input  logic [2047:0] windows,

  output logic          out_tvalid,
  output logic [255:0]  out_tdata,
  output logic [31:0]   out_tkeep,
  output logic          out_tlast,
  output logic [63:0]   out_meta,
  output logic          hdr_out
);

  // BEAT SEQUENCE
  // The beat counter rests at 0 between headers, so beat 0 is selected
  // before out_start arrives and only the window choice waits for it.
  logic        active;
  logic        window;
  logic [1:0]  beat;
  logic [1:0]  last_beat;
  logic [31:0] last_keep;

  logic        send;
  logic        send_last;
  logic [31:0] send_keep;
  logic [1:0][255:0] rows;

  always_comb begin
    send      = !rst && (out_start || active);
    send_last = out_start ? (out_last_beat == 2'd0) : (beat == last_beat);
    send_keep = out_start ? out_last_keep : last_keep;
    for (int w = 0; w < 2; w++) begin
      rows[w] = windows[{1'(w), beat, 8'd0} +: 256];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      beat   <= 2'd0;
    end else if (out_start) begin
      active <= (out_last_beat != 2'd0);
      beat   <= (out_last_beat != 2'd0) ? 2'd1 : 2'd0;
    end else if (active) begin
      active <= (beat != last_beat);
      beat   <= (beat == last_beat) ? 2'd0 : beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      window    <= out_window;
      last_beat <= out_last_beat;
      last_keep <= out_last_keep;
    end
  end

  // OUTPUT REGISTERS
  // Every egress output is zero between headers.
  always_ff @(posedge clk) begin
    out_tvalid <= send;
    out_tlast  <= send && send_last;
    hdr_out    <= send && send_last;
    out_tkeep  <= !send ? 32'd0 : (send_last ? send_keep : 32'hFFFF_FFFF);
    out_tdata  <= !send ? 256'd0 : rows[out_start ? out_window : window];
    if (!send) begin
      out_meta <= 64'd0;
    end else if (out_start) begin
      out_meta <= out_status;
    end
  end

endmodule
