// Flow-table bank node: request slots, lock table, waiting readers and one SRAM bank.
module hpe_flow_table_bank
  import hpe_pkg::*;
#(
  parameter int NUM_CORES = 4,
  parameter int BANK      = 0
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [NUM_CORES-1:0]      req_valid,
  input  logic [NUM_CORES*3-1:0]    req_op,
  input  logic [NUM_CORES*11-1:0]   req_index,
  input  logic [NUM_CORES*128-1:0]  wdata,          // core-side write data registers
  input  logic [NUM_CORES*8-1:0]    req_pkt,
  input  logic [NUM_CORES-1:0]      release_valid,
  input  logic [NUM_CORES*8-1:0]    release_pkt,
  input  logic [NUM_CORES-1:0]      own_any,        // OR of every bank's own_valid
  input  logic [(NUM_CORES+1)**2-1:0] order,        // order of contenders that arrive together

  output logic [NUM_CORES-1:0]      own_valid,
  output logic [NUM_CORES-1:0]      data_target,
  output logic [127:0]              data,
  output logic                      data_pass,      // entry comes from a core's write data
  output logic [NUM_CORES-1:0]      data_source,
  output logic [NUM_CORES-1:0]      status_target,
  output logic                      status_err,

  input  logic                      cfg_valid,
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_row,
  input  logic [1:0]                cfg_word,
  input  logic [127:0]              cfg_wdata,
  output logic [31:0]               cfg_rdata
);

  localparam int NC  = NUM_CORES;
  localparam int REL = NUM_CORES;      // contender index of the release register
  localparam int NQ  = NUM_CORES + 1;

  // REQUEST SLOTS
  logic [NC-1:0]          slot_valid;
  logic [NC-1:0]          slot_wait;
  logic [NC-1:0][2:0]     slot_op;
  logic [NC-1:0][7:0]     slot_row;
  logic [NC-1:0][7:0]     slot_pkt;
  logic [NC-1:0][NC-1:0]  slot_wait_for;   // one-hot holder a waiting LREAD waits for
  logic [NC-1:0]          slot_load;
  logic [NC-1:0]          wdata_load;      // a core's write data register loads

  for (genvar c = 0; c < NC; c++) begin : g_load
    assign slot_load[c]  = req_valid[c] && req_index[c*11 +: 3] == 3'(BANK);
    assign wdata_load[c] = req_valid[c] &&
                           (req_op[c*3 +: 3] == FT_WRITE || req_op[c*3 +: 3] == FT_UWRITE);
  end

  // RELEASE REGISTER
  logic           rel_valid;
  logic [NC-1:0]  rel_core;
  logic [7:0]     rel_pkt;
  logic           rel_load;
  logic [7:0]     rel_pkt_in;

  always_comb begin
    rel_load   = |release_valid;
    rel_pkt_in = '0;
    for (int c = 0; c < NC; c++) begin
      if (release_valid[c]) begin
        rel_pkt_in = rel_pkt_in | release_pkt[c*8 +: 8];
      end
    end
  end

  // LOCK TABLE
  // A core holds at most one lock, so the table has one row per core.
  // hold_any tells that a core holds a lock in some bank, one cycle late. A
  // core's next request comes long after the response that changed its lock.
  logic [NC-1:0][7:0] own_row;
  logic [NC-1:0]      hold_any;

  // ARRIVAL ORDER
  // first[i][j] is set when contender i goes before contender j: it reached
  // the bank node in an earlier cycle, or in the same cycle with an older
  // packet. The packet ages of requests that arrive together come with them,
  // so the arbitration starts from registers only.
  logic [NQ-1:0][NQ-1:0] first;
  logic [NQ-1:0]         present;
  logic [NQ-1:0]         eligible;
  logic [NQ-1:0]         win;

  assign present = {rel_valid, slot_valid};

  // A write in the write stage holds the SRAM for its cycle, and so do
  // configuration accesses, which come only while the engine is stopped. Both
  // block the arbitration.
  logic write_b;

  assign eligible = {rel_valid, slot_valid & ~slot_wait} & {NQ{!cfg_valid && !write_b}};

  always_comb begin
    for (int i = 0; i < NQ; i++) begin
      win[i] = eligible[i];
      for (int j = 0; j < NQ; j++) begin
        if (j != i) begin
          win[i] = win[i] && (!eligible[j] || first[i][j]);
        end
      end
    end
  end

  // PACKET AGE OF THE SLOTS
  // age[i][j] is set when slot i holds an older packet than slot j. It is a
  // cycle late, which waiting readers never see: a slot starts to wait at the
  // end of its first cycle at the earliest. Only i < j is stored.
  logic [NC-1:0][NC-1:0] age_q;
  logic [NC-1:0][NC-1:0] age;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NC; i++) begin
      for (int j = i + 1; j < NC; j++) begin
        age_q[i][j] <= !pkt_older(slot_pkt[j], slot_pkt[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NC; i++) begin
      age[i][i] = 1'b1;
      for (int j = i + 1; j < NC; j++) begin
        age[i][j] = age_q[i][j];
        age[j][i] = !age_q[i][j];
      end
    end
  end

  // LOCK LOOKUP
  // Waiting readers go strictly by packet age, whatever their arrival order.
  logic [NC-1:0]          op_read;
  logic [NC-1:0]          op_lread;
  logic [NC-1:0]          op_write;
  logic [NC-1:0]          op_uwrite;
  logic [NC-1:0]          op_unlock;
  logic [NC-1:0]          op_bad;
  logic [NC-1:0]          same_own;        // slot addresses the lock its core holds
  logic [NC-1:0][NC-1:0]  holder;          // holder[i][h]: core h holds slot i's entry
  logic [NC-1:0]          locked_other;
  logic [NC-1:0][NC-1:0]  waits_on;        // waits_on[h][j]: slot j waits for core h
  logic [NC-1:0][NC-1:0]  next_holder;     // oldest waiter of each holder, one-hot
  logic [NC-1:0]          has_waiter;

  always_comb begin
    for (int i = 0; i < NC; i++) begin
      op_read[i]   = slot_op[i] == FT_READ;
      op_lread[i]  = slot_op[i] == FT_LREAD;
      op_write[i]  = slot_op[i] == FT_WRITE;
      op_uwrite[i] = slot_op[i] == FT_UWRITE;
      op_unlock[i] = slot_op[i] == FT_UNLOCK;
      op_bad[i]    = slot_op[i] > FT_UNLOCK;
      same_own[i]  = own_valid[i] && own_row[i] == slot_row[i];
      for (int h = 0; h < NC; h++) begin
        holder[i][h] = h != i && own_valid[h] && own_row[h] == slot_row[i];
        waits_on[h][i] = slot_valid[i] && slot_wait[i] && slot_wait_for[i][h];
      end
      locked_other[i] = |holder[i];
    end
    for (int h = 0; h < NC; h++) begin
      has_waiter[h] = |waits_on[h];
      for (int j = 0; j < NC; j++) begin
        next_holder[h][j] = waits_on[h][j];
        for (int k = 0; k < NC; k++) begin
          if (k != j) begin
            next_holder[h][j] = next_holder[h][j] && (!waits_on[h][k] || age[j][k]);
          end
        end
      end
    end
  end

  // ACTIONS OF THE WINNER
  logic [NC-1:0]  win_slot;
  logic           win_rel;
  logic [NC-1:0]  grant;           // LREAD takes a free entry
  logic [NC-1:0]  start_wait;
  logic [NC-1:0]  refuse;
  logic [NC-1:0]  other_lock;      // core holds a lock on another entry
  logic [NC-1:0]  give_back;       // core h leaves its lock
  logic [NC-1:0]  cancel;
  logic [NC-1:0]  new_holder;
  logic [NC-1:0]  on_giver;        // slot waits for the core that leaves its lock
  logic           pass;            // UWRITE passes its data to the new holder
  logic           hand_off;

  assign win_slot = win[NC-1:0];
  assign win_rel  = win[REL];

  always_comb begin
    for (int i = 0; i < NC; i++) begin
      other_lock[i] = (hold_any[i] || own_valid[i]) && !same_own[i];
      refuse[i]     = win_slot[i] && ((op_lread[i] && other_lock[i]) || op_bad[i]);
      start_wait[i] = win_slot[i] && op_lread[i] && !other_lock[i] && locked_other[i];
      grant[i]      = win_slot[i] && op_lread[i] && !other_lock[i] && !locked_other[i];
      give_back[i]  = (win_slot[i] && (op_uwrite[i] || op_unlock[i]) && same_own[i]) ||
                      (win_rel && rel_core[i] && own_valid[i]);
      cancel[i]     = win_rel && rel_core[i] && slot_valid[i] && slot_wait[i] && slot_pkt[i] == rel_pkt;
    end
    new_holder = '0;
    for (int h = 0; h < NC; h++) begin
      if (give_back[h]) begin
        new_holder = new_holder | next_holder[h];
      end
    end
    for (int i = 0; i < NC; i++) begin
      on_giver[i] = slot_wait[i] && |(slot_wait_for[i] & give_back);
    end
    pass     = |(win_slot & op_uwrite);
    hand_off = |(give_back & has_waiter);
  end

  // WRITE STAGE
  // A write that wins reaches the SRAM one cycle later, from a bank-side copy
  // of its core's write data, so that the wires from the core side end in a
  // register. The copy loads in every cycle with the data of whichever slot
  // wins, which keeps the write-enable logic off these 128 bits.
  logic [NC-1:0]  win_write;
  logic [7:0]     access_row;
  logic [127:0]   win_data;
  logic [7:0]     write_row_b;
  logic [127:0]   write_data_b;

  always_comb begin
    win_write  = win_slot & (op_write | op_uwrite);
    access_row = '0;
    win_data   = '0;
    for (int i = 0; i < NC; i++) begin
      if (win_slot[i]) begin
        access_row = access_row | slot_row[i];
        win_data   = win_data | wdata[i*128 +: 128];
      end
      if (win_rel && rel_core[i] && own_valid[i]) begin
        access_row = access_row | own_row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_b <= 1'b0;
    end else begin
      write_b <= |win_write;
    end
  end

  always_ff @(posedge clk) begin
    write_data_b <= win_data;
    if (|win_write) begin
      write_row_b <= access_row;
    end
  end

  // SRAM REQUEST
  // Reads go to the SRAM from stage A, writes from the write stage. The write
  // enable is taken from registers alone and is part of the request, so the
  // wrapper's write-data load does not wait for the arbitration.
  logic           sram_req;
  logic           sram_we;
  logic [7:0]     sram_addr;
  logic [127:0]   sram_wdata;
  logic [127:0]   sram_rdata;

  always_comb begin
    sram_we    = write_b || (cfg_valid && cfg_we);
    sram_req   = sram_we || cfg_valid || |(win_slot & ~win_write) ||
                 (win_rel && |(rel_core & own_valid));
    sram_addr  = (write_b ? write_row_b : 8'd0) | (cfg_valid ? cfg_row : 8'd0) | access_row;
    sram_wdata = write_b ? write_data_b : cfg_wdata;
  end

  hpe_sram_256x128 u_sram (
    .clk    (clk),
    .req    (sram_req),
    .we     (sram_we),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // CONTROL STATE
  logic [NQ-1:0] arrive;
  logic [NC-1:0] slot_free;

  assign arrive    = {rel_load, slot_load};
  assign slot_free = (win_slot & ~start_wait) | new_holder | cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_wait  <= '0;
      own_valid  <= '0;
      rel_valid  <= 1'b0;
      first      <= '0;
      hold_any   <= '0;
    end else begin
      hold_any   <= own_any;
      slot_valid <= slot_load | (slot_valid & ~slot_free);
      slot_wait  <= ~slot_load & ((slot_wait & ~new_holder & ~cancel) | start_wait);
      own_valid  <= (own_valid & ~give_back) | grant | new_holder;
      rel_valid  <= rel_load || (rel_valid && !win_rel);
      for (int i = 0; i < NQ; i++) begin
        for (int j = 0; j < NQ; j++) begin
          first[i][j] <= i != j && ((arrive[j] && (arrive[i] ? order[i*NQ + j] : present[i])) ||
                                    (!arrive[i] && !arrive[j] && first[i][j]));
        end
      end
    end
  end

  // SLOT AND LOCK DATA
  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (slot_load[c]) begin
        slot_op[c]  <= req_op[c*3 +: 3];
        slot_row[c] <= req_index[c*11 + 3 +: 8];
        slot_pkt[c] <= req_pkt[c*8 +: 8];
      end
      if (start_wait[c]) begin
        slot_wait_for[c] <= holder[c];
      end else if (on_giver[c]) begin
        slot_wait_for[c] <= new_holder;
      end
      if (grant[c] || new_holder[c]) begin
        own_row[c] <= slot_row[c];
      end
    end
    if (rel_load) begin
      rel_core <= release_valid;
      rel_pkt  <= rel_pkt_in;
    end
  end

  // RESPONSE LANES
  // The data lane carries entries (READ, a granted LREAD, a hand-off), the
  // status lane carries acknowledges and refusals. Both follow the SRAM's three
  // cycles, so the bank output lines up with the wrapper's rdata.
  logic [NC-1:0] data_target_b, data_target_c, data_target_o;
  logic [NC-1:0] data_source_b, data_source_c, data_source_o;
  logic          data_pass_b, data_pass_c, data_pass_o;
  logic [NC-1:0] status_target_b, status_target_c, status_target_o;
  logic          status_err_b, status_err_c, status_err_o;
  logic          cfg_read_b, cfg_read_c, cfg_read_o;
  logic [1:0]    cfg_word_b, cfg_word_c, cfg_word_o;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_target_b   <= '0;
      data_target_c   <= '0;
      data_target_o   <= '0;
      status_target_b <= '0;
      status_target_c <= '0;
      status_target_o <= '0;
      cfg_read_b      <= 1'b0;
      cfg_read_c      <= 1'b0;
      cfg_read_o      <= 1'b0;
    end else begin
      data_target_b   <= (win_slot & op_read) | grant | new_holder;
      data_target_c   <= data_target_b;
      data_target_o   <= data_target_c;
      status_target_b <= win_slot & (op_write | op_uwrite | op_unlock) | refuse;
      status_target_c <= status_target_b;
      status_target_o <= status_target_c;
      cfg_read_b      <= cfg_valid && !cfg_we;
      cfg_read_c      <= cfg_read_b;
      cfg_read_o      <= cfg_read_c;
    end
  end

  always_ff @(posedge clk) begin
    data_source_b <= win_slot;
    data_source_c <= data_source_b;
    data_source_o <= data_source_c;
    data_pass_b   <= pass && hand_off;
    data_pass_c   <= data_pass_b;
    data_pass_o   <= data_pass_c;
    status_err_b  <= |refuse;
    status_err_c  <= status_err_b;
    status_err_o  <= status_err_c;
    cfg_word_b    <= cfg_word;
    cfg_word_c    <= cfg_word_b;
    cfg_word_o    <= cfg_word_c;
  end

  // BANK OUTPUT
  // A passed entry is still in the writer's write data register at the core
  // side, where the crossbar takes it: the writer cannot send its next request
  // before its acknowledge, which leaves in the same cycle.
  assign data        = sram_rdata;
  assign data_pass   = data_pass_o;
  assign data_source = data_source_o;

  assign data_target   = data_target_o;
  assign status_target = status_target_o;
  assign status_err    = status_err_o;
  assign cfg_rdata     = cfg_read_o ? sram_rdata[cfg_word_o*32 +: 32] : 32'd0;

  // ASSERTIONS
  for (genvar a = 0; a < NC; a++) begin : g_assert
    for (genvar b = a + 1; b < NC; b++) begin : g_pair
      a_one_holder: assert property (@(posedge clk) disable iff (rst)
        !(own_valid[a] && own_valid[b] && own_row[a] == own_row[b]))
        else $error("bank %0d: cores %0d and %0d hold one entry", BANK, a, b);
    end

    a_one_request: assert property (@(posedge clk) disable iff (rst)
      !(slot_load[a] && slot_valid[a] && !slot_free[a]))
      else $error("bank %0d: core %0d sent a request while one is outstanding", BANK, a);

    a_pass_kept: assert property (@(posedge clk) disable iff (rst)
      !(wdata_load[a] &&
        ((data_pass_b && data_source_b[a]) || (data_pass_c && data_source_c[a]) ||
         (data_pass_o && data_source_o[a]))))
      else $error("bank %0d: passed entry of core %0d overwritten", BANK, a);

    a_release_after_request: assert property (@(posedge clk) disable iff (rst)
      !(win_rel && rel_core[a] && slot_valid[a] && !slot_wait[a]))
      else $error("bank %0d: release of core %0d overtook its request", BANK, a);

    a_release_same_packet: assert property (@(posedge clk) disable iff (rst)
      !(win_rel && rel_core[a] && slot_valid[a] && slot_wait[a] && slot_pkt[a] != rel_pkt))
      else $error("bank %0d: release of core %0d for another packet than its waiting LREAD", BANK, a);

    a_waiter_holds_none: assert property (@(posedge clk) disable iff (rst)
      !(slot_valid[a] && slot_wait[a] && own_valid[a]))
      else $error("bank %0d: waiting core %0d holds a lock", BANK, a);
  end

  a_one_release: assert property (@(posedge clk) disable iff (rst)
    !(rel_load && rel_valid && !win_rel))
    else $error("bank %0d: release arrived while one waits", BANK);

  a_stopped_config: assert property (@(posedge clk) disable iff (rst)
    !(cfg_valid && (|slot_valid || rel_valid || write_b)))
    else $error("bank %0d: configuration access during traffic", BANK);

endmodule
