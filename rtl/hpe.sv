// Packet header processing engine, top level.
module hpe #(
  parameter int NUM_CORES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [63:0]  in_meta,

  output logic         out_tvalid,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic [63:0]  out_meta,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [4:0]   ring_node_id,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NC = NUM_CORES;

  // RESETS
  logic rst;
  logic ring_rst;

  hpe_reset_sync #(.ASYNC_ASSERT(1'b1)) u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_out   (rst)
  );

  hpe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_out   (ring_rst)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // CONFIGURATION RING
  logic         bus_valid;
  logic         bus_we;
  logic [15:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_done;
  logic         bus_err;
  logic [31:0]  bus_rdata;
  logic         node_cmd_valid;
  logic         node_cmd_we;
  logic [15:0]  node_cmd_addr;
  logic [31:0]  node_cmd_wdata;
  logic         node_rsp_valid;
  logic         node_rsp_err;
  logic [31:0]  node_rsp_rdata;
  logic         node_engine_in_reset;
  logic         bridge_clk_rst;

  hpe_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cmd_valid        (node_cmd_valid),
    .cmd_we           (node_cmd_we),
    .cmd_addr         (node_cmd_addr),
    .cmd_wdata        (node_cmd_wdata),
    .rsp_valid        (node_rsp_valid),
    .rsp_err          (node_rsp_err),
    .rsp_rdata        (node_rsp_rdata),
    .engine_in_reset  (node_engine_in_reset)
  );

  hpe_ring_bridge u_ring_bridge (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .cmd_valid        (node_cmd_valid),
    .cmd_we           (node_cmd_we),
    .cmd_addr         (node_cmd_addr),
    .cmd_wdata        (node_cmd_wdata),
    .rsp_valid        (node_rsp_valid),
    .rsp_err          (node_rsp_err),
    .rsp_rdata        (node_rsp_rdata),
    .engine_in_reset  (node_engine_in_reset),
    .clk              (clk),
    .rst              (rst),
    .bridge_rst       (bridge_clk_rst),
    .bus_valid        (bus_valid),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_err          (bus_err),
    .bus_rdata        (bus_rdata)
  );

  // CONFIGURATION REGISTERS AND MEMORY ACCESS
  logic         run;
  logic         drained;
  logic         cfg_valid;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         ext_cfg_rvalid;
  logic [31:0]  ext_cfg_rdata;
  logic         mod_cfg_rvalid;
  logic [31:0]  mod_cfg_rdata;
  logic         ft_cfg_rvalid;
  logic [31:0]  ft_cfg_rdata;
  logic [NC-1:0]      core_cfg_rvalid;
  logic [NC*32-1:0]   core_cfg_rdata;
  logic         hdr_start;
  logic         hdr_out;

  hpe_config #(.NUM_CORES(NC)) u_config (
    .clk         (clk),
    .rst         (bridge_clk_rst),
    .bus_valid   (bus_valid),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_err     (bus_err),
    .bus_rdata   (bus_rdata),
    .engine_rst  (rst),
    .run         (run),
    .drained     (drained),
    .hdr_in      (hdr_start),
    .hdr_out     (hdr_out),
    .cfg_valid   (cfg_valid),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  always_comb begin
    cfg_rvalid = ext_cfg_rvalid | mod_cfg_rvalid | ft_cfg_rvalid | (|core_cfg_rvalid);
    cfg_rdata  = ext_cfg_rdata | mod_cfg_rdata | ft_cfg_rdata;
    for (int c = 0; c < NC; c++) begin
      cfg_rdata = cfg_rdata | core_cfg_rdata[c*32 +: 32];
    end
  end

  // SLOT GRID AND EVENTS
  logic        slot_start_next;
  logic [7:0]  hdr_pkt;
  logic [2:0]  hdr_core;
  logic        ev_walk;
  logic [7:0]  ev_walk_pkt;
  logic [2:0]  ev_walk_core;
  logic        ev_take;
  logic [7:0]  ev_take_pkt;
  logic [2:0]  ev_take_core;
  logic        ev_run;
  logic [2:0]  ev_run_core;
  logic        ev_deadline;
  logic [2:0]  ev_deadline_core;
  logic        ev_db_read;
  logic [7:0]  ev_db_read_pkt;
  logic        ev_edit;
  logic [7:0]  ev_edit_pkt;
  logic        ev_out;
  logic [7:0]  ev_out_pkt;

  hpe_slot_timer #(.NUM_CORES(NC)) u_slot_timer (
    .clk               (clk),
    .rst               (rst),
    .slot_start_next   (slot_start_next),
    .hdr_start         (hdr_start),
    .hdr_pkt           (hdr_pkt),
    .hdr_core          (hdr_core),
    .ev_walk           (ev_walk),
    .ev_walk_pkt       (ev_walk_pkt),
    .ev_walk_core      (ev_walk_core),
    .ev_take           (ev_take),
    .ev_take_pkt       (ev_take_pkt),
    .ev_take_core      (ev_take_core),
    .ev_run            (ev_run),
    .ev_run_core       (ev_run_core),
    .ev_deadline       (ev_deadline),
    .ev_deadline_core  (ev_deadline_core),
    .ev_db_read        (ev_db_read),
    .ev_db_read_pkt    (ev_db_read_pkt),
    .ev_edit           (ev_edit),
    .ev_edit_pkt       (ev_edit_pkt),
    .ev_out            (ev_out),
    .ev_out_pkt        (ev_out_pkt),
    .drained           (drained)
  );

  // INGRESS
  logic         win_we;
  logic         win_sel;
  logic [1:0]   win_beat;
  logic [255:0] win_data;
  logic         db_we;
  logic [5:0]   db_waddr;
  logic [255:0] db_wdata;
  logic         rec_valid;
  logic [7:0]   rec_pkt;
  logic [2:0]   rec_core;
  logic [7:0]   rec_len;
  logic [2:0]   rec_beats;
  logic         rec_trunc;
  logic         rec_long;
  logic [63:0]  rec_meta;

  hpe_ingress #(.NUM_CORES(NC)) u_ingress (
    .clk              (clk),
    .rst              (rst),
    .run              (run),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tlast         (in_tlast),
    .in_meta          (in_meta),
    .slot_start_next  (slot_start_next),
    .hdr_start        (hdr_start),
    .hdr_pkt          (hdr_pkt),
    .hdr_core         (hdr_core),
    .win_we           (win_we),
    .win_sel          (win_sel),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .db_we            (db_we),
    .db_waddr         (db_waddr),
    .db_wdata         (db_wdata),
    .rec_valid        (rec_valid),
    .rec_pkt          (rec_pkt),
    .rec_core         (rec_core),
    .rec_len          (rec_len),
    .rec_beats        (rec_beats),
    .rec_trunc        (rec_trunc),
    .rec_long         (rec_long),
    .rec_meta         (rec_meta)
  );

  // DELAY BUFFER
  logic         db_rvalid;
  logic [1:0]   db_rbeat;
  logic [7:0]   db_rpkt;
  logic [255:0] db_rdata;

  hpe_delay_buffer u_delay_buffer (
    .clk          (clk),
    .rst          (rst),
    .we           (db_we),
    .waddr        (db_waddr),
    .wdata        (db_wdata),
    .read_start   (ev_db_read),
    .read_pkt     (ev_db_read_pkt),
    .rvalid       (db_rvalid),
    .rbeat        (db_rbeat),
    .rpkt         (db_rpkt),
    .rdata        (db_rdata)
  );

  // FIELD EXTRACTOR
  logic         fld_valid;
  logic [2:0]   fld_core;
  logic [4:0]   fld_dest;
  logic [31:0]  fld_value;
  logic         walk_done;
  logic [2:0]   walk_done_core;
  logic         walk_short;
  logic         walk_cut;

  hpe_extractor u_extractor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .win_we          (win_we),
    .win_sel         (win_sel),
    .win_beat        (win_beat),
    .win_data        (win_data),
    .rec_valid       (rec_valid),
    .rec_len         (rec_len),
    .walk_start      (ev_walk),
    .walk_pkt        (ev_walk_pkt),
    .walk_core       (ev_walk_core),
    .fld_valid       (fld_valid),
    .fld_core        (fld_core),
    .fld_dest        (fld_dest),
    .fld_value       (fld_value),
    .walk_done       (walk_done),
    .walk_done_core  (walk_done_core),
    .walk_short      (walk_short),
    .walk_cut        (walk_cut),
    .cfg_valid       (cfg_valid),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata[63:0]),
    .cfg_rvalid      (ext_cfg_rvalid),
    .cfg_rdata       (ext_cfg_rdata)
  );

  // A register stage carries fields and walk results from the west region
  // to the cores.
  logic         fld_valid_q;
  logic [2:0]   fld_core_q;
  logic [4:0]   fld_dest_q;
  logic [31:0]  fld_value_q;
  logic         walk_done_q;
  logic [2:0]   walk_done_core_q;
  logic         walk_short_q;
  logic         walk_cut_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fld_valid_q <= 1'b0;
      walk_done_q <= 1'b0;
    end else begin
      fld_valid_q <= fld_valid;
      walk_done_q <= walk_done;
    end
  end

  always_ff @(posedge clk) begin
    fld_core_q       <= fld_core;
    fld_dest_q       <= fld_dest;
    fld_value_q      <= fld_value;
    walk_done_core_q <= walk_done_core;
    walk_short_q     <= walk_short;
    walk_cut_q       <= walk_cut;
  end

  // CORES
  logic [NC-1:0]       res_valid;
  logic [NC*8-1:0]     res_pkt;
  logic [NC*3-1:0]     res_beats;
  logic [NC*8-1:0]     res_len;
  logic [NC*6-1:0]     res_flags;
  logic [NC*256-1:0]   res_data;
  logic [NC*56-1:0]    res_ometa;
  logic [NC-1:0]       ft_req_valid;
  logic [NC*3-1:0]     ft_req_op;
  logic [NC*11-1:0]    ft_req_index;
  logic [NC*128-1:0]   ft_req_wdata;
  logic [NC*8-1:0]     ft_req_pkt;
  logic [NC-1:0]       ft_rsp_valid;
  logic [NC*8-1:0]     ft_rsp_pkt;
  logic [NC*128-1:0]   ft_rsp_data;
  logic [NC-1:0]       ft_rsp_err;
  logic [NC-1:0]       ft_rsp_lock;
  logic [NC-1:0]       ft_release;
  logic [NC*8-1:0]     ft_release_pkt;

  for (genvar c = 0; c < NC; c++) begin : g_core
    hpe_core #(.CORE_ID(c), .NUM_CORES(NC)) u_core (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .fld_valid       (fld_valid_q && (fld_core_q == 3'(c))),
      .fld_dest        (fld_dest_q),
      .fld_value       (fld_value_q),
      .walk_done       (walk_done_q && (walk_done_core_q == 3'(c))),
      .walk_short      (walk_short_q),
      .walk_cut        (walk_cut_q),
      .rec_valid       (rec_valid && (rec_core == 3'(c))),
      .rec_pkt         (rec_pkt),
      .rec_len         (rec_len),
      .rec_beats       (rec_beats),
      .rec_trunc       (rec_trunc),
      .rec_long        (rec_long),
      .rec_meta        (rec_meta),
      .take            (ev_take && (ev_take_core == 3'(c))),
      .start           (ev_run && (ev_run_core == 3'(c))),
      .deadline        (ev_deadline && (ev_deadline_core == 3'(c))),
      .res_valid       (res_valid[c]),
      .res_pkt         (res_pkt[c*8 +: 8]),
      .res_beats       (res_beats[c*3 +: 3]),
      .res_len         (res_len[c*8 +: 8]),
      .res_flags       (res_flags[c*6 +: 6]),
      .res_data        (res_data[c*256 +: 256]),
      .res_ometa       (res_ometa[c*56 +: 56]),
      .ft_req_valid    (ft_req_valid[c]),
      .ft_req_op       (ft_req_op[c*3 +: 3]),
      .ft_req_index    (ft_req_index[c*11 +: 11]),
      .ft_req_wdata    (ft_req_wdata[c*128 +: 128]),
      .ft_req_pkt      (ft_req_pkt[c*8 +: 8]),
      .ft_rsp_valid    (ft_rsp_valid[c]),
      .ft_rsp_pkt      (ft_rsp_pkt[c*8 +: 8]),
      .ft_rsp_data     (ft_rsp_data[c*128 +: 128]),
      .ft_rsp_err      (ft_rsp_err[c]),
      .ft_rsp_lock     (ft_rsp_lock[c]),
      .ft_release      (ft_release[c]),
      .ft_release_pkt  (ft_release_pkt[c*8 +: 8]),
      .cfg_valid       (cfg_valid),
      .cfg_we          (cfg_we),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata[31:0]),
      .cfg_rvalid      (core_cfg_rvalid[c]),
      .cfg_rdata       (core_cfg_rdata[c*32 +: 32])
    );
  end

  // FLOW TABLE
  hpe_flow_table #(.NUM_CORES(NC)) u_flow_table (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (ft_req_valid),
    .req_op          (ft_req_op),
    .req_index       (ft_req_index),
    .req_wdata       (ft_req_wdata),
    .req_pkt         (ft_req_pkt),
    .rsp_valid       (ft_rsp_valid),
    .rsp_pkt         (ft_rsp_pkt),
    .rsp_data        (ft_rsp_data),
    .rsp_err         (ft_rsp_err),
    .rsp_lock        (ft_rsp_lock),
    .release_valid   (ft_release),
    .release_pkt     (ft_release_pkt),
    .cfg_valid       (cfg_valid),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (ft_cfg_rvalid),
    .cfg_rdata       (ft_cfg_rdata)
  );

  // RESULT BUS
  // Only the core at its deadline drives the bus, so the cores' outputs are ORed.
  logic         bus_res_valid;
  logic [7:0]   bus_res_pkt;
  logic [2:0]   bus_res_beats;
  logic [7:0]   bus_res_len;
  logic [5:0]   bus_res_flags;
  logic [255:0] bus_res_data;
  logic [55:0]  bus_res_ometa;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_res_valid <= 1'b0;
    end else begin
      bus_res_valid <= |res_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0]   pkt;
    logic [2:0]   beats;
    logic [7:0]   len;
    logic [5:0]   flags;
    logic [255:0] data;
    logic [55:0]  ometa;
    pkt   = '0;
    beats = '0;
    len   = '0;
    flags = '0;
    data  = '0;
    ometa = '0;
    for (int c = 0; c < NC; c++) begin
      if (res_valid[c]) begin
        pkt   = pkt   | res_pkt[c*8 +: 8];
        beats = beats | res_beats[c*3 +: 3];
        len   = len   | res_len[c*8 +: 8];
        flags = flags | res_flags[c*6 +: 6];
        data  = data  | res_data[c*256 +: 256];
        ometa = ometa | res_ometa[c*56 +: 56];
      end
    end
    bus_res_pkt   <= pkt;
    bus_res_beats <= beats;
    bus_res_len   <= len;
    bus_res_flags <= flags;
    bus_res_data  <= data;
    bus_res_ometa <= ometa;
  end

  // FIELD MODIFIER AND EGRESS
  hpe_modifier u_modifier (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .res_valid    (bus_res_valid),
    .res_pkt      (bus_res_pkt),
    .res_beats    (bus_res_beats),
    .res_len      (bus_res_len),
    .res_flags    (bus_res_flags),
    .res_data     (bus_res_data),
    .res_ometa    (bus_res_ometa),
    .db_valid     (db_rvalid),
    .db_beat      (db_rbeat),
    .db_pkt       (db_rpkt),
    .db_data      (db_rdata),
    .edit_start   (ev_edit),
    .edit_pkt     (ev_edit_pkt),
    .out_start    (ev_out),
    .out_pkt      (ev_out_pkt),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_meta     (out_meta),
    .hdr_out      (hdr_out),
    .cfg_valid    (cfg_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[63:0]),
    .cfg_rvalid   (mod_cfg_rvalid),
    .cfg_rdata    (mod_cfg_rdata)
  );

endmodule
