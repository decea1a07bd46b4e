// Packet record, result and flow-table registers of a core.
module hpe_core_mmio
  import hpe_pkg::*;
#(
  parameter int CORE_ID   = 0,
  parameter int NUM_CORES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [7:0]   rec_pkt,
  input  logic [7:0]   rec_len,
  input  logic [2:0]   rec_beats,
  input  logic         rec_trunc,
  input  logic         rec_long,
  input  logic [63:0]  rec_meta,
  input  logic         walk_done,
  input  logic         walk_short,
  input  logic         walk_cut,
  input  logic         take,
  input  logic         clear,        // take, one cycle later
  input  logic         deadline,
  input  logic         field_we,
  input  logic [4:0]   field_dest,

  input  logic         fault,
  input  logic         timeout,

  input  logic         access,
  input  logic         access_we,
  input  logic [5:0]   access_word,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  output logic         res_valid,
  output logic [7:0]   res_pkt,
  output logic [2:0]   res_beats,
  output logic [7:0]   res_len,
  output logic [5:0]   res_flags,
  output logic [255:0] res_data,
  output logic [55:0]  res_ometa,

  output logic         ft_req_valid,
  output logic [2:0]   ft_req_op,
  output logic [10:0]  ft_req_index,
  output logic [127:0] ft_req_wdata,
  output logic [7:0]   ft_req_pkt,
  input  logic         ft_rsp_valid,
  input  logic [7:0]   ft_rsp_pkt,
  input  logic [127:0] ft_rsp_data,
  input  logic         ft_rsp_err,
  input  logic         ft_rsp_lock,
  output logic         ft_release,
  output logic [7:0]   ft_release_pkt
);

  // Word offsets from 0x1000
  localparam logic [5:0] W_PKT_STATUS  = 6'h00;
  localparam logic [5:0] W_FIELD_VALID = 6'h01;
  localparam logic [5:0] W_META_LO     = 6'h02;
  localparam logic [5:0] W_META_HI     = 6'h03;
  localparam logic [5:0] W_CORE_INFO   = 6'h04;
  localparam logic [5:0] W_CYCLE       = 6'h05;
  localparam logic [5:0] W_RES0        = 6'h08;
  localparam logic [5:0] W_OMETA_LO    = 6'h10;
  localparam logic [5:0] W_OMETA_HI    = 6'h11;
  localparam logic [5:0] W_FT_CMD      = 6'h20;
  localparam logic [5:0] W_FT_STATUS   = 6'h21;
  localparam logic [5:0] W_FT_WDATA0   = 6'h24;
  localparam logic [5:0] W_FT_RDATA0   = 6'h28;

  // STAGED RECORD
  logic [7:0]  next_pkt;
  logic [7:0]  next_len;
  logic [2:0]  next_beats;
  logic        next_trunc;
  logic        next_long;
  logic [63:0] next_meta;
  logic        next_short;
  logic        next_cut;
  logic        pending;        // record staged, not yet taken

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      next_pkt   <= rec_pkt;
      next_len   <= rec_len;
      next_beats <= rec_beats;
      next_trunc <= rec_trunc;
      next_long  <= rec_long;
      next_meta  <= rec_meta;
    end
  end

  // A walk can end before the take, while the previous packet still owns the core.
  logic walk_early;
  assign walk_early = walk_done && pending && !clear;

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      next_short <= 1'b0;
      next_cut   <= 1'b0;
    end else if (walk_early) begin
      next_short <= walk_short;
      next_cut   <= walk_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (rec_valid) begin
      pending <= 1'b1;
    end else if (clear) begin
      pending <= 1'b0;
    end
  end

  // CURRENT PACKET
  logic [7:0]  pkt;
  logic [7:0]  len;
  logic [2:0]  beats;
  logic        hdr_trunc;
  logic        hdr_long;
  logic        parse_short;
  logic        parse_cut;
  logic [63:0] meta;
  logic [31:0] field_mask;
  logic [7:0]  cycle;

  // The record changes with the clear, after the previous packet's results have left.
  always_ff @(posedge clk) begin
    if (clear) begin
      pkt       <= next_pkt;
      len       <= next_len;
      beats     <= next_beats;
      hdr_trunc <= next_trunc;
      hdr_long  <= next_long;
      meta      <= next_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (clear && walk_done) begin
      parse_short <= walk_short;
      parse_cut   <= walk_cut;
    end else if (clear) begin
      parse_short <= next_short;
      parse_cut   <= next_cut;
    end else if (walk_done && !pending) begin
      parse_short <= walk_short;
      parse_cut   <= walk_cut;
    end
  end

  // A field written in the take cycle belongs to the new packet and stays marked.
  logic [31:0] field_bit;
  assign field_bit = field_we ? (32'd1 << field_dest) : 32'd0;

  always_ff @(posedge clk) begin
    field_mask <= ((take ? 32'd0 : field_mask) | field_bit) & ~32'd1;
  end

  // The count restarts a cycle after the take, so it starts at 2.
  always_ff @(posedge clk) begin
    cycle <= clear ? 8'd2 : cycle + 8'd1;
  end

  // PROGRAM WRITES
  // Each written word has its own clock gate, so the deadline squash reaches one
  // enable per word rather than a hold multiplexer per bit.
  logic [7:0][31:0] results;
  logic [55:0]      ometa;
  logic [3:0][31:0] ft_wdata;
  logic             write;

  assign write = access && access_we;

  for (genvar i = 0; i < 8; i++) begin : g_result
    logic        gclk;
    logic [31:0] value;

    hpe_clock_gate u_gate (
      .clk     (clk),
      .en      (clear || (write && access_word == W_RES0 + 6'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= clear ? 32'd0 : access_wdata;
    end

    assign results[i] = value;
  end

  logic        ometa_lo_clk;
  logic        ometa_hi_clk;
  logic [31:0] ometa_lo;
  logic [23:0] ometa_hi;

  hpe_clock_gate u_ometa_lo_gate (
    .clk     (clk),
    .en      (clear || (write && access_word == W_OMETA_LO)),
    .test_en (scan_en),
    .gclk    (ometa_lo_clk)
  );

  hpe_clock_gate u_ometa_hi_gate (
    .clk     (clk),
    .en      (clear || (write && access_word == W_OMETA_HI)),
    .test_en (scan_en),
    .gclk    (ometa_hi_clk)
  );

  always_ff @(posedge ometa_lo_clk) begin
    ometa_lo <= clear ? 32'd0 : access_wdata;
  end

  always_ff @(posedge ometa_hi_clk) begin
    ometa_hi <= clear ? 24'd0 : access_wdata[23:0];
  end

  assign ometa = {ometa_hi, ometa_lo};

  for (genvar i = 0; i < 4; i++) begin : g_ft_wdata
    logic        gclk;
    logic [31:0] value;

    hpe_clock_gate u_gate (
      .clk     (clk),
      .en      (write && access_word == W_FT_WDATA0 + 6'(i)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= access_wdata;
    end

    assign ft_wdata[i] = value;
  end

  // FLOW-TABLE REQUEST AND RESPONSE
  logic             ft_busy;
  logic             ft_done;
  logic             ft_error;
  logic             ft_lock;
  logic             ft_reads;      // outstanding request returns an entry
  logic [3:0][31:0] ft_rdata;
  logic             ft_command;
  logic             ft_accept;
  logic             ft_answer;

  assign ft_command = write && access_word == W_FT_CMD;
  assign ft_accept  = ft_command && !ft_busy;
  assign ft_answer  = ft_rsp_valid && ft_busy && ft_rsp_pkt == pkt;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ft_busy  <= 1'b0;
      ft_done  <= 1'b0;
      ft_error <= 1'b0;
      ft_lock  <= 1'b0;
    end else if (ft_command) begin
      if (ft_busy) begin
        ft_error <= 1'b1;
      end else begin
        ft_busy  <= 1'b1;
        ft_done  <= 1'b0;
        ft_error <= 1'b0;
      end
    end else if (ft_answer) begin
      ft_busy  <= 1'b0;
      ft_done  <= 1'b1;
      ft_error <= ft_error || ft_rsp_err;
      ft_lock  <= ft_rsp_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ft_req_valid <= 1'b0;
    end else begin
      ft_req_valid <= ft_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ft_accept) begin
      ft_req_op    <= access_wdata[14:12];
      ft_req_index <= access_wdata[10:0];
      ft_reads     <= access_wdata[14:12] == FT_READ || access_wdata[14:12] == FT_LREAD;
    end
  end

  // The entry must land in the response cycle, so its enable goes to a clock gate.
  logic ft_rdata_clk;

  hpe_clock_gate u_ft_rdata_gate (
    .clk     (clk),
    .en      (ft_answer && ft_reads && !ft_rsp_err),
    .test_en (scan_en),
    .gclk    (ft_rdata_clk)
  );

  always_ff @(posedge ft_rdata_clk) begin
    ft_rdata <= ft_rsp_data;
  end

  assign ft_req_wdata = ft_wdata;
  assign ft_req_pkt   = pkt;

  // PROGRAM READS
  always_comb begin
    access_rdata = 32'd0;
    unique case (access_word)
      W_PKT_STATUS:  access_rdata = {pkt, 5'd0, beats, len, 4'd0,
                                     parse_cut, parse_short, hdr_long, hdr_trunc};
      W_FIELD_VALID: access_rdata = field_mask;
      W_META_LO:     access_rdata = meta[31:0];
      W_META_HI:     access_rdata = meta[63:32];
      W_CORE_INFO:   access_rdata = {21'd0, 3'(NUM_CORES), 5'd0, 3'(CORE_ID)};
      W_CYCLE:       access_rdata = {24'd0, cycle};
      W_OMETA_LO:    access_rdata = ometa[31:0];
      W_OMETA_HI:    access_rdata = {8'd0, ometa[55:32]};
      W_FT_STATUS:   access_rdata = {28'd0, ft_lock, ft_error, ft_done, ft_busy};
      default: begin
        if (access_word[5:3] == W_RES0[5:3]) begin
          access_rdata = results[access_word[2:0]];
        end else if (access_word[5:2] == W_FT_WDATA0[5:2]) begin
          access_rdata = ft_wdata[access_word[1:0]];
        end else if (access_word[5:2] == W_FT_RDATA0[5:2]) begin
          access_rdata = ft_rdata[access_word[1:0]];
        end
      end
    endcase
  end

  // RESULTS AT THE DEADLINE
  logic result_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_out <= 1'b0;
    end else begin
      result_out <= deadline;
    end
  end

  // Nothing writes these registers after the deadline until the clear that
  // follows the next take, so they are gated rather than copied.
  assign res_valid      = result_out;
  assign res_pkt        = result_out ? pkt : 8'd0;
  assign res_beats      = result_out ? beats : 3'd0;
  assign res_len        = result_out ? len : 8'd0;
  assign res_flags      = result_out ? {fault, timeout, parse_cut, parse_short, hdr_long, hdr_trunc}
                                     : 6'd0;
  assign res_data       = result_out ? results : 256'd0;
  assign res_ometa      = result_out ? ometa : 56'd0;
  assign ft_release     = result_out;
  assign ft_release_pkt = pkt;

endmodule
