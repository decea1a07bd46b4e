// Field modifier, which edits each header with its core's results and sends it east.
module hpe_modifier (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic [7:0]   res_pkt,
  input  logic [2:0]   res_beats,
  input  logic [7:0]   res_len,
  input  logic [5:0]   res_flags,
  input  logic [255:0] res_data,
  input  logic [55:0]  res_ometa,

  input  logic         db_valid,
  input  logic [1:0]   db_beat,
  input  logic [7:0]   db_pkt,
  input  logic [255:0] db_data,

  input  logic         edit_start,
  input  logic [7:0]   edit_pkt,
  input  logic         out_start,
  input  logic [7:0]   out_pkt,

  output logic         out_tvalid,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic [63:0]  out_meta,
  output logic         hdr_out,

  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  // RESULT BUFFER
  logic [1:0][255:0] entry_data;
  logic [1:0][55:0]  entry_ometa;
  logic [1:0][5:0]   entry_flags;
  logic [1:0][2:0]   entry_beats;
  logic [1:0][7:0]   entry_len;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      entry_data[res_pkt[0]]  <= res_data;
      entry_ometa[res_pkt[0]] <= res_ometa;
      entry_flags[res_pkt[0]] <= res_flags;
      entry_beats[res_pkt[0]] <= res_beats;
      entry_len[res_pkt[0]]   <= res_len;
    end
  end

  // Timeout (bit 4) or fault (bit 5) of the core skips the edit.
  logic edit_skip;

  assign edit_skip = entry_flags[edit_pkt[0]][4] || entry_flags[edit_pkt[0]][5];

  // CONFIGURATION PORT
  logic        config_req;
  logic        config_we;
  logic [6:0]  config_entry;
  logic        config_word;
  logic [63:0] config_wdata;
  logic [2:0]  config_pipe;
  logic        config_hit;

  assign config_hit = cfg_valid && (cfg_addr[15:10] == 6'b001000);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_req  <= 1'b0;
      config_pipe <= 3'd0;
      cfg_rvalid  <= 1'b0;
    end else begin
      config_req  <= config_hit;
      config_pipe <= {config_pipe[1:0], config_req};
      cfg_rvalid  <= config_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (config_hit) begin
      config_we    <= cfg_we;
      config_entry <= cfg_addr[9:3];
      config_word  <= cfg_addr[2];
      config_wdata <= cfg_wdata;
    end
  end

  // EDIT PROGRAM MEMORY
  // Configuration accesses only come while the engine is stopped and
  // drained, so they never meet a fetch.
  logic        fetch_req;
  logic [6:0]  fetch_addr;
  logic        fetch_branch;
  logic [6:0]  fetch_target;
  logic [63:0] program_rdata;

  hpe_sram_128x64 u_memory (
    .clk   (clk),
    .req   (fetch_req || config_req),
    .we    (!fetch_req && config_we),
    .addr  (fetch_branch ? fetch_target : fetch_req ? fetch_addr : config_entry),
    .wdata (config_wdata),
    .rdata (program_rdata)
  );

  always_ff @(posedge clk) begin
    if (config_pipe[2] && !config_we) begin
      cfg_rdata <= config_word ? program_rdata[63:32] : program_rdata[31:0];
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  // PROGRAM
  logic [2047:0] windows;

  logic          set_valid;
  logic          set_window;
  logic [2:0]    set_index;
  logic [7:0]    set_offset;
  logic [1:0]    set_length;
  logic [31:0]   set_value;
  logic          csum_valid;
  logic          csum_window;
  logic          csum_l4;
  logic          csum_udp;
  logic [7:0]    csum_offset;
  logic [15:0]   csum_old;
  logic          sum_valid;
  logic          sum_window;
  logic          sum_ip;
  logic          sum_l4;
  logic [18:0]   sum_value;
  logic          finish_valid;
  logic          finish_window;
  logic [3:0]    finish_count;
  logic          cut_valid;
  logic          cut_window;

  hpe_modifier_program u_program (
    .clk            (clk),
    .rst            (rst),
    .edit_start     (edit_start),
    .edit_window    (edit_pkt[0]),
    .edit_skip      (edit_skip),
    .fetch_req      (fetch_req),
    .fetch_addr     (fetch_addr),
    .fetch_branch   (fetch_branch),
    .fetch_target   (fetch_target),
    .fetch_rdata    (program_rdata),
    .results        (entry_data),
    .windows        (windows),
    .set_valid      (set_valid),
    .set_window     (set_window),
    .set_index      (set_index),
    .set_offset     (set_offset),
    .set_length     (set_length),
    .set_value      (set_value),
    .csum_valid     (csum_valid),
    .csum_window    (csum_window),
    .csum_l4        (csum_l4),
    .csum_udp       (csum_udp),
    .csum_offset    (csum_offset),
    .csum_old       (csum_old),
    .sum_valid      (sum_valid),
    .sum_window     (sum_window),
    .sum_ip         (sum_ip),
    .sum_l4         (sum_l4),
    .sum_value      (sum_value),
    .finish_valid   (finish_valid),
    .finish_window  (finish_window),
    .finish_count   (finish_count),
    .cut_valid      (cut_valid),
    .cut_window     (cut_window)
  );

  // EDIT WINDOWS
  logic [1:0] edit_cut;

  for (genvar w = 0; w < 2; w++) begin : g_window
    logic        patch_valid;
    logic [6:0]  patch_offset;
    logic [1:0]  patch_length;
    logic [31:0] patch_data;
    logic [3:0]  patch_beats;

    hpe_modifier_patch u_patch (
      .clk           (clk),
      .rst           (rst),
      .clear         (edit_start && edit_pkt[0] == 1'(w)),
      .set_valid     (set_valid && set_window == 1'(w)),
      .set_index     (set_index),
      .set_offset    (set_offset),
      .set_length    (set_length),
      .set_value     (set_value),
      .csum_valid    (csum_valid && csum_window == 1'(w)),
      .csum_l4       (csum_l4),
      .csum_udp      (csum_udp),
      .csum_offset   (csum_offset),
      .csum_old      (csum_old),
      .sum_valid     (sum_valid && sum_window == 1'(w)),
      .sum_ip        (sum_ip),
      .sum_l4        (sum_l4),
      .sum_value     (sum_value),
      .finish_valid  (finish_valid && finish_window == 1'(w)),
      .finish_count  (finish_count),
      .cut_valid     (cut_valid && cut_window == 1'(w)),
      .edit_cut      (edit_cut[w]),
      .patch_valid   (patch_valid),
      .patch_offset  (patch_offset),
      .patch_length  (patch_length),
      .patch_data    (patch_data),
      .patch_beats   (patch_beats)
    );

    hpe_modifier_window u_window (
      .clk           (clk),
      .scan_en       (scan_en),
      .load_valid    (db_valid && db_pkt[0] == 1'(w)),
      .load_beat     (db_beat),
      .load_data     (db_data),
      .patch_valid   (patch_valid),
      .patch_offset  (patch_offset),
      .patch_length  (patch_length),
      .patch_data    (patch_data),
      .patch_beats   (patch_beats),
      .window        (windows[1024*w +: 1024])
    );
  end

  // EGRESS
  // Last beat and its tkeep are worked out for both entries ahead of
  // out_start, which then only selects.
  logic [1:0][1:0]  entry_last_beat;
  logic [1:0][31:0] entry_last_keep;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] bytes;
      entry_last_beat[e] = (entry_beats[e] == 3'd0) ? 2'd0 : 2'(entry_beats[e] - 3'd1);
      bytes = entry_len[e] - {1'b0, entry_last_beat[e], 5'd0};
      for (int i = 0; i < 32; i++) begin
        entry_last_keep[e][i] = (bytes > 8'(i));
      end
    end
  end

  logic        out_entry;
  logic        core_stop;
  logic [63:0] out_status;

  assign out_entry  = out_pkt[0];
  assign core_stop  = entry_flags[out_entry][4] || entry_flags[out_entry][5];
  assign out_status = {core_stop || edit_cut[out_entry], edit_cut[out_entry],
                       entry_flags[out_entry],
                       core_stop ? 56'd0 : entry_ometa[out_entry]};

  hpe_modifier_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .out_start      (out_start),
    .out_window     (out_entry),
    .out_last_beat  (entry_last_beat[out_entry]),
    .out_last_keep  (entry_last_keep[out_entry]),
    .out_status     (out_status),
    .windows        (windows),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_meta       (out_meta),
    .hdr_out        (hdr_out)
  );

endmodule
