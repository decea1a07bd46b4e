// Delay buffer holding each header's beats until its edit.
module hpe_delay_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         we,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,

  input  logic         read_start,
  input  logic [7:0]   read_pkt,

  output logic         rvalid,
  output logic [1:0]   rbeat,
  output logic [7:0]   rpkt,
  output logic [255:0] rdata
);

  // READ SEQUENCE
  // Beat 0 is requested in the read_start cycle, beats 1 to 3 follow.
  logic       reading;
  logic [1:0] read_beat;
  logic [7:0] read_pkt_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end else if (read_beat == 2'd3) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_beat  <= 2'd1;
      read_pkt_q <= read_pkt;
    end else if (reading) begin
      read_beat <= read_beat + 2'd1;
    end
  end

  logic       read_req;
  logic [1:0] req_beat;
  logic [7:0] req_pkt;

  assign read_req = read_start || reading;
  assign req_beat = read_start ? 2'd0 : read_beat;
  assign req_pkt  = read_start ? read_pkt : read_pkt_q;

  // MEMORY
  logic [255:0] sram_rdata;

  hpe_sram_64x256 u_sram (
    .clk   (clk),
    .req   (we || read_req),
    .we    (we),
    .addr  (we ? waddr : {req_pkt[3:0], req_beat}),
    .wdata (wdata),
    .rdata (sram_rdata)
  );

  // READ TRACKING
  // Three stages follow a read request to the memory output. A read that
  // meets a write still returns a beat, with whatever the memory gave.
  logic [2:0] track_valid;
  logic [1:0] track_beat [3];
  logic [7:0] track_pkt  [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
      rvalid      <= 1'b0;
    end else begin
      track_valid <= {track_valid[1:0], read_req};
      rvalid      <= track_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    track_beat[0] <= req_beat;
    track_pkt[0]  <= req_pkt;
    for (int s = 1; s < 3; s++) begin
      track_beat[s] <= track_beat[s-1];
      track_pkt[s]  <= track_pkt[s-1];
    end
    if (track_valid[2]) begin
      rbeat <= track_beat[2];
      rpkt  <= track_pkt[2];
      rdata <= sram_rdata;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(we && read_req))
        else $error("delay-buffer read and write in the same cycle");
    end
  end

endmodule
