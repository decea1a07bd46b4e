// Flow table: 2,048 entries of 128 bits in eight banks, with per-entry locks.
module hpe_flow_table
  import hpe_pkg::*;
#(
  parameter int NUM_CORES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [NUM_CORES-1:0]      req_valid,
  input  logic [NUM_CORES*3-1:0]    req_op,
  input  logic [NUM_CORES*11-1:0]   req_index,
  input  logic [NUM_CORES*128-1:0]  req_wdata,
  input  logic [NUM_CORES*8-1:0]    req_pkt,
  output logic [NUM_CORES-1:0]      rsp_valid,
  output logic [NUM_CORES*8-1:0]    rsp_pkt,
  output logic [NUM_CORES*128-1:0]  rsp_data,
  output logic [NUM_CORES-1:0]      rsp_err,
  output logic [NUM_CORES-1:0]      rsp_lock,
  input  logic [NUM_CORES-1:0]      release_valid,
  input  logic [NUM_CORES*8-1:0]    release_pkt,

  input  logic                      cfg_valid,
  input  logic                      cfg_we,
  input  logic [15:0]               cfg_addr,
  input  logic [127:0]              cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata
);

  localparam int NC    = NUM_CORES;
  localparam int NQ    = NUM_CORES + 1;
  localparam int BANKS = 8;

  // CONFIGURATION ACCESS
  // Entry n is at 0x8000 + 16n: bank addr[6:4], row addr[14:7], word addr[3:2].
  logic               cfg_q_valid;
  logic               cfg_q_we;
  logic [2:0]         cfg_q_bank;
  logic [7:0]         cfg_q_row;
  logic [1:0]         cfg_q_word;
  logic [127:0]       cfg_q_wdata;
  logic [BANKS-1:0]   cfg_bank_valid;
  logic [3:0]         cfg_stage;       // access in flight, cycles 2 to 5
  logic [BANKS*32-1:0] bank_cfg_rdata;
  logic [31:0]        cfg_rdata_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_q_valid    <= 1'b0;
      cfg_bank_valid <= '0;
      cfg_stage      <= '0;
      cfg_rvalid     <= 1'b0;
    end else begin
      cfg_q_valid <= cfg_valid && cfg_addr[15];
      for (int b = 0; b < BANKS; b++) begin
        cfg_bank_valid[b] <= cfg_q_valid && cfg_q_bank == 3'(b);
      end
      cfg_stage  <= {cfg_stage[2:0], cfg_q_valid};
      cfg_rvalid <= cfg_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_q_we   <= cfg_we;
      cfg_q_bank <= cfg_addr[6:4];
      cfg_q_row  <= cfg_addr[14:7];
      cfg_q_word <= cfg_addr[3:2];
    end
    if (cfg_valid && cfg_we) begin
      cfg_q_wdata <= cfg_wdata;
    end
  end

  always_comb begin
    cfg_rdata_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      cfg_rdata_any = cfg_rdata_any | bank_cfg_rdata[b*32 +: 32];
    end
  end

  // Each bank drives zero outside its read's cycle, so the register is zero
  // whenever cfg_rvalid is low.
  always_ff @(posedge clk) begin
    cfg_rdata <= cfg_rdata_any;
  end

  // ORDER OF REQUESTS THAT ARRIVE TOGETHER
  // order[i*NQ + j] is set when contender i goes before contender j if both
  // reach a bank node in the same cycle: older packet first. Contender NC is
  // the release, which comes after its own core's request. Every release
  // packet is compared first and selected after, to keep the port paths short.
  logic [NQ*NQ-1:0]       order;
  logic [NC-1:0][NC-1:0]  release_older;   // release of core r older than request i

  always_comb begin
    for (int r = 0; r < NC; r++) begin
      for (int i = 0; i < NC; i++) begin
        release_older[r][i] = pkt_older(release_pkt[r*8 +: 8], req_pkt[i*8 +: 8]);
      end
    end
    order = '0;
    for (int i = 0; i < NC; i++) begin
      for (int j = i + 1; j < NC; j++) begin
        order[i*NQ + j] = !pkt_older(req_pkt[j*8 +: 8], req_pkt[i*8 +: 8]);
        order[j*NQ + i] = pkt_older(req_pkt[j*8 +: 8], req_pkt[i*8 +: 8]);
      end
      for (int r = 0; r < NC; r++) begin
        order[NC*NQ + i] = order[NC*NQ + i] | (release_valid[r] & release_older[r][i]);
      end
      order[i*NQ + NC] = !order[NC*NQ + i];
    end
  end

  // WRITE DATA
  // One register per core at the core side feeds every bank's write stage and
  // the entries that UWRITE passes on. It holds until the core's next write,
  // which cannot come before the answer to this one.
  logic [NC*128-1:0] wdata;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (req_valid[c] && (req_op[c*3 +: 3] == FT_WRITE || req_op[c*3 +: 3] == FT_UWRITE)) begin
        wdata[c*128 +: 128] <= req_wdata[c*128 +: 128];
      end
    end
  end

  // BANK NODES
  logic [BANKS*NC-1:0]  own_valid;
  logic [NC-1:0]        own_any;
  logic [BANKS*NC-1:0]  data_target;
  logic [BANKS*128-1:0] data;
  logic [BANKS-1:0]     data_pass;
  logic [BANKS*NC-1:0]  data_source;
  logic [BANKS*NC-1:0]  status_target;
  logic [BANKS-1:0]     status_err;

  always_comb begin
    own_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      own_any = own_any | own_valid[b*NC +: NC];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hpe_flow_table_bank #(.NUM_CORES(NC), .BANK(b)) u_bank (
      .clk            (clk),
      .rst            (rst),
      .req_valid      (req_valid),
      .req_op         (req_op),
      .req_index      (req_index),
      .wdata          (wdata),
      .req_pkt        (req_pkt),
      .release_valid  (release_valid),
      .release_pkt    (release_pkt),
      .own_any        (own_any),
      .order          (order),
      .own_valid      (own_valid[b*NC +: NC]),
      .data_target    (data_target[b*NC +: NC]),
      .data           (data[b*128 +: 128]),
      .data_pass      (data_pass[b]),
      .data_source    (data_source[b*NC +: NC]),
      .status_target  (status_target[b*NC +: NC]),
      .status_err     (status_err[b]),
      .cfg_valid      (cfg_bank_valid[b]),
      .cfg_we         (cfg_q_we),
      .cfg_row        (cfg_q_row),
      .cfg_word       (cfg_q_word),
      .cfg_wdata      (cfg_q_wdata),
      .cfg_rdata      (bank_cfg_rdata[b*32 +: 32])
    );
  end

  // RESPONSE CROSSBAR
  hpe_flow_table_xbar #(.NUM_CORES(NC), .BANKS(BANKS)) u_xbar (
    .clk                 (clk),
    .rst                 (rst),
    .req_valid           (req_valid),
    .req_pkt             (req_pkt),
    .wdata               (wdata),
    .own_any             (own_any),
    .bank_data_target    (data_target),
    .bank_data           (data),
    .bank_data_pass      (data_pass),
    .bank_data_source    (data_source),
    .bank_status_target  (status_target),
    .bank_status_err     (status_err),
    .rsp_valid           (rsp_valid),
    .rsp_pkt             (rsp_pkt),
    .rsp_data            (rsp_data),
    .rsp_err             (rsp_err),
    .rsp_lock            (rsp_lock)
  );

  // ASSERTIONS
  for (genvar c = 0; c < NC; c++) begin : g_assert
    logic [BANKS-1:0] own_core;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign own_core[b] = own_valid[b*NC + c];
    end

    a_one_lock: assert property (@(posedge clk) disable iff (rst)
      $onehot0(own_core))
      else $error("core %0d holds locks in two banks", c);
  end

  a_one_release: assert property (@(posedge clk) disable iff (rst)
    $onehot0(release_valid))
    else $error("two releases in one cycle");

endmodule
