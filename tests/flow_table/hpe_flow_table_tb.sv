// Flow-table testbench: lock-protocol scenarios and random traffic against a reference with locks.
`timescale 1ns/1ps
module hpe_flow_table_tb;
  import hpe_pkg::*;

  parameter int NC = 4;

  localparam int T0 = 1000;         // first header's offset 0

  logic clk = 0;
  logic rst = 1;
  always #0.4165 clk = ~clk;

  // DUT
  logic [NC-1:0]      req_valid;
  logic [NC*3-1:0]    req_op;
  logic [NC*11-1:0]   req_index;
  logic [NC*128-1:0]  req_wdata;
  logic [NC*8-1:0]    req_pkt;
  logic [NC-1:0]      rsp_valid;
  logic [NC*8-1:0]    rsp_pkt;
  logic [NC*128-1:0]  rsp_data;
  logic [NC-1:0]      rsp_err;
  logic [NC-1:0]      rsp_lock;
  logic [NC-1:0]      release_valid;
  logic [NC*8-1:0]    release_pkt;
  logic               cfg_valid;
  logic               cfg_we;
  logic [15:0]        cfg_addr;
  logic [127:0]       cfg_wdata;
  logic               cfg_rvalid;
  logic [31:0]        cfg_rdata;

  hpe_flow_table #(.NUM_CORES(NC)) dut (.*);

  int cyc = 0;
  int errors = 0;
  string test;
  int seed;

  task automatic fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // SCHEDULE
  // Header k starts at T0 + 128 * (k / NC) + start of slot k % NC.
  function automatic int slot_start(int s);
    int t = 0;
    for (int i = 0; i < s; i++) t += (i < 128 % NC) ? (128 + NC - 1) / NC : 128 / NC;
    return t;
  endfunction

  function automatic int hdr_time(int k);
    return T0 + 128 * (k / NC) + slot_start(k % NC);
  endfunction

  // REFERENCE
  typedef struct {
    int core;
    int op;              // 0..7, or -1 for a release
    int index;
    logic [127:0] wdata;
    logic [7:0] pkt;
    int arrive;
  } item_t;

  typedef struct {
    int due;
    int svc;
    bit data_lane;
    logic [127:0] data;
    bit err;
    bit lock;
    logic [7:0] pkt;
    int op;
  } expect_t;

  logic [127:0] ref_mem [0:2047];
  int owner [0:2047];
  item_t pend [8][$];
  item_t waitq [8][$];
  expect_t expq [NC][$];
  int locked_writes [0:2047];      // locked updates that reached the bank
  int served_count, grant_count, handoff_count, pass_count, refuse_count, cancel_count, wait_count;
  int min_read_latency = 1000;

  function automatic bit holds(int c);
    for (int e = 0; e < 2048; e++) if (owner[e] == c) return 1;
    return 0;
  endfunction

  function automatic int held_entry(int c);
    for (int e = 0; e < 2048; e++) if (owner[e] == c) return e;
    return -1;
  endfunction

  function automatic void expect_rsp(int c, bit data_lane, logic [127:0] data, bit err, logic [7:0] pkt, int op);
    expect_t x;
    x.due = cyc + 4;
    x.svc = cyc;
    x.data_lane = data_lane;
    x.data = data_lane ? data : '0;
    x.err = err;
    x.lock = 0;
    x.pkt = pkt;
    x.op = op;
    expq[c].push_back(x);
  endfunction

  // i goes before j at the bank: arrival, then packet age, request before release
  function automatic bit goes_first(item_t i, item_t j);
    if (i.arrive != j.arrive) return i.arrive < j.arrive;
    if (i.pkt != j.pkt) return pkt_older(i.pkt, j.pkt);
    return i.op >= 0;
  endfunction

  function automatic void give_back(int b, int e, logic [127:0] data, bit pass);
    int best = -1;
    for (int k = 0; k < waitq[b].size(); k++) begin
      if (waitq[b][k].index == e && (best < 0 || pkt_older(waitq[b][k].pkt, waitq[b][best].pkt))) best = k;
    end
    if (best < 0) begin
      owner[e] = -1;
    end else begin
      item_t w = waitq[b][best];
      owner[e] = w.core;
      waitq[b].delete(best);
      expect_rsp(w.core, 1, data, 0, w.pkt, FT_LREAD);
      handoff_count++;
      if (pass) pass_count++;
    end
  endfunction

  function automatic void serve(int b, item_t it);
    int c = it.core;
    int e = it.index;
    served_count++;
    if (it.op < 0) begin
      for (int k = 0; k < waitq[b].size(); k++) begin
        if (waitq[b][k].core == c && waitq[b][k].pkt == it.pkt) begin
          waitq[b].delete(k);
          cancel_count++;
          break;
        end
      end
      for (int x = b; x < 2048; x += 8) begin
        if (owner[x] == c) give_back(b, x, ref_mem[x], 0);
      end
      return;
    end
    case (it.op)
      FT_READ: expect_rsp(c, 1, ref_mem[e], 0, it.pkt, it.op);
      FT_LREAD: begin
        int h = held_entry(c);
        bit other = 0;
        for (int x = b; x < 2048; x += 8) if (owner[x] == c && x != e) other = 1;
        if (held_lag2[c] && h != e) other = 1;
        if (other) begin
          expect_rsp(c, 0, '0, 1, it.pkt, it.op);
          refuse_count++;
        end else if (owner[e] >= 0 && owner[e] != c) begin
          waitq[b].push_back(it);
          wait_count++;
        end else begin
          owner[e] = c;
          expect_rsp(c, 1, ref_mem[e], 0, it.pkt, it.op);
          grant_count++;
        end
      end
      FT_WRITE, FT_UWRITE: begin
        if (owner[e] == c) locked_writes[e]++;
        ref_mem[e] = it.wdata;
        if (it.op == FT_UWRITE && owner[e] == c) give_back(b, e, it.wdata, 1);
        expect_rsp(c, 0, '0, 0, it.pkt, it.op);
      end
      FT_UNLOCK: begin
        if (owner[e] == c) give_back(b, e, ref_mem[e], 0);
        expect_rsp(c, 0, '0, 0, it.pkt, it.op);
      end
      default: expect_rsp(c, 0, '0, 1, it.pkt, it.op);
    endcase
  endfunction

  // A write holds its bank for the cycle after its service (write stage).
  bit write_busy [8];

  // The bank node sees the other banks' locks two cycles late (lock table,
  // then lock summary), which only a release racing the core's own request
  // in another bank can show.
  bit held_lag1 [NC];
  bit held_lag2 [NC];

  function automatic void reference_cycle();
    for (int c = 0; c < NC; c++) begin
      held_lag2[c] = held_lag1[c];
      held_lag1[c] = holds(c);
    end
    for (int b = 0; b < 8; b++) begin
      int best = -1;
      if (write_busy[b]) begin
        write_busy[b] = 0;
        continue;
      end
      for (int k = 0; k < pend[b].size(); k++) begin
        if (pend[b][k].arrive <= cyc && (best < 0 || goes_first(pend[b][k], pend[b][best]))) best = k;
      end
      if (best >= 0) begin
        item_t it = pend[b][best];
        pend[b].delete(best);
        serve(b, it);
        write_busy[b] = it.op == FT_WRITE || it.op == FT_UWRITE;
      end
    end
    // The lock flag is the lock table one cycle after the service.
    for (int c = 0; c < NC; c++) begin
      for (int k = 0; k < expq[c].size(); k++) if (expq[c][k].svc == cyc - 1) expq[c][k].lock = holds(c);
    end
  endfunction

  // RESPONSE CHECK
  function automatic void check_responses();
    for (int c = 0; c < NC; c++) begin
      bit exp_now = expq[c].size() > 0 && expq[c][0].due == cyc;
      if (expq[c].size() > 0 && expq[c][0].due < cyc) begin
        fail($sformatf("core %0d: expected response (op %0d pkt %0d) missing", c, expq[c][0].op, expq[c][0].pkt));
        void'(expq[c].pop_front());
      end
      if (rsp_valid[c] && !exp_now) begin
        fail($sformatf("core %0d: unexpected response pkt %0d", c, rsp_pkt[c*8 +: 8]));
      end else if (exp_now) begin
        expect_t x = expq[c].pop_front();
        if (!rsp_valid[c]) fail($sformatf("core %0d: no response, expected op %0d pkt %0d", c, x.op, x.pkt));
        else begin
          if (rsp_pkt[c*8 +: 8] !== x.pkt) fail($sformatf("core %0d: pkt %0d, expected %0d", c, rsp_pkt[c*8 +: 8], x.pkt));
          if (rsp_err[c] !== x.err) fail($sformatf("core %0d: err %0d, expected %0d (op %0d)", c, rsp_err[c], x.err, x.op));
          if (rsp_lock[c] !== x.lock) fail($sformatf("core %0d: lock %0d, expected %0d (op %0d)", c, rsp_lock[c], x.lock, x.op));
          if (rsp_data[c*128 +: 128] !== x.data) fail($sformatf("core %0d: data %h, expected %h (op %0d)", c, rsp_data[c*128 +: 128], x.data, x.op));
        end
      end
      if (!rsp_valid[c] && (rsp_err[c] !== 0 || rsp_lock[c] !== 0 || rsp_pkt[c*8 +: 8] !== 0 || rsp_data[c*128 +: 128] !== 0))
        fail($sformatf("core %0d: response fields not zero while idle", c));
    end
  endfunction

  // CORES
  // Each core drives registered request and release ports, one request at a time.
  typedef struct {
    bit running;
    bit dead;
    int k;
    logic [7:0] pkt;
    int t0;
    bit busy;
    int op;
    int index;
    int sent;
    bit held;
    int held_index;
    logic [31:0] value;
    int next_ok;
  } core_t;

  core_t core [NC];
  logic [NC-1:0]      n_req_valid;
  logic [NC*3-1:0]    n_req_op;
  logic [NC*11-1:0]   n_req_index;
  logic [NC*128-1:0]  n_req_wdata;
  logic [NC*8-1:0]    n_req_pkt;
  logic [NC-1:0]      n_release_valid;
  logic [NC*8-1:0]    n_release_pkt;
  int sent_locked [0:2047];        // locked updates sent by cores that held the lock

  function automatic void send(int c, int op, int index, logic [127:0] wdata);
    n_req_valid[c] = 1;
    n_req_op[c*3 +: 3] = op[2:0];
    n_req_index[c*11 +: 11] = index[10:0];
    n_req_wdata[c*128 +: 128] = wdata;
    n_req_pkt[c*8 +: 8] = core[c].pkt;
    core[c].busy = 1;
    core[c].op = op;
    core[c].index = index;
    core[c].sent = cyc + 1;
    pend[index % 8].push_back('{c, op, index, wdata, core[c].pkt, cyc + 2});
    if (core[c].held && core[c].held_index == index && (op == FT_WRITE || op == FT_UWRITE)) begin
      sent_locked[index]++;
      core[c].value = wdata[31:0];
    end
    if (core[c].held && core[c].held_index == index && (op == FT_UWRITE || op == FT_UNLOCK)) core[c].held = 0;
  endfunction

  function automatic logic [127:0] entry_value(int c, logic [31:0] value);
    return {8'(c), core[c].pkt, 16'(cyc), 32'($urandom), 32'($urandom), value};
  endfunction

  // A core takes the response to its request; after the deadline it drops it.
  function automatic void core_response(int c);
    if (!rsp_valid[c]) return;
    if (!core[c].running || !core[c].busy || rsp_pkt[c*8 +: 8] != core[c].pkt) return;
    core[c].busy = 0;
    core[c].next_ok = cyc + 1;
    if (core[c].op == FT_READ || core[c].op == FT_LREAD) begin
      int lat = cyc - core[c].sent;
      if (lat < min_read_latency) min_read_latency = lat;
      if (lat < 5) fail($sformatf("core %0d: read answered after %0d cycles", c, lat));
    end
    if (core[c].op == FT_LREAD && !rsp_err[c]) begin
      if (!rsp_lock[c]) fail($sformatf("core %0d: LREAD granted without lock", c));
      core[c].held = 1;
      core[c].held_index = core[c].index;
      core[c].value = rsp_data[c*128 +: 32];
    end
  endfunction

  // EVENTS OF THE SCHEDULE
  int num_headers;
  int hdr_next = 0;

  function automatic void schedule();
    for (int c = 0; c < NC; c++) begin
      if (core[c].running && cyc == core[c].t0 + OFF_DEADLINE) begin
        core[c].running = 0;
        core[c].dead = 1;
        core[c].busy = 0;
        core[c].held = 0;
        n_release_valid[c] = 1;
        n_release_pkt[c*8 +: 8] = core[c].pkt;
        for (int b = 0; b < 8; b++) pend[b].push_back('{c, -1, 0, '0, core[c].pkt, cyc + 2});
      end
    end
    while (hdr_next < num_headers && cyc == hdr_time(hdr_next) + OFF_TAKE - 1) begin
      int c = hdr_next % NC;
      if (core[c].running) fail($sformatf("core %0d takes a packet while running", c));
      core[c].running = 1;
      core[c].dead = 0;
      core[c].k = hdr_next;
      core[c].pkt = 8'(hdr_next);
      core[c].t0 = hdr_time(hdr_next);
      core[c].busy = 0;
      core[c].held = 0;
      core[c].next_ok = core[c].t0 + OFF_RUN + 2;
      hdr_next++;
    end
  endfunction

  function automatic bit can_send(int c);
    return core[c].running && !core[c].busy && cyc + 1 >= core[c].next_ok &&
           cyc + 1 <= core[c].t0 + OFF_DEADLINE;
  endfunction

  // RANDOM FIRMWARE
  // Hot entries are updated only under their lock; plain writes go elsewhere.
  int hot [6] = '{5, 13, 21, 6, 1029, 2047};
  int cold [16];
  int hold_for [NC];

  function automatic int pick_hot();
    return hot[$urandom_range(5)];
  endfunction

  function automatic void random_core(int c);
    int r;
    if (!can_send(c)) return;
    if ($urandom_range(99) < 40) return;
    r = $urandom_range(99);
    if (core[c].held) begin
      int e = core[c].held_index;
      if (hold_for[c] > 0) begin
        hold_for[c]--;
        if (r < 70) return;
      end
      if (r < 40) send(c, FT_UWRITE, e, entry_value(c, core[c].value + 1));
      else if (r < 55) send(c, FT_UNLOCK, e, entry_value(c, 0));
      else if (r < 70) send(c, FT_WRITE, e, entry_value(c, core[c].value + 1));
      else if (r < 78) send(c, FT_LREAD, pick_hot(), '0);
      else if (r < 84) send(c, FT_LREAD, e, '0);
      else if (r < 92) send(c, FT_READ, $urandom_range(1) ? pick_hot() : cold[$urandom_range(15)], '0);
      else if (r < 96) send(c, FT_UNLOCK, cold[$urandom_range(15)], '0);
      else send(c, FT_WRITE, cold[$urandom_range(15)], entry_value(c, $urandom));
    end else begin
      if (r < 55) begin
        send(c, FT_LREAD, pick_hot(), '0);
        hold_for[c] = $urandom_range(99) < 10 ? 60 : $urandom_range(8);
      end
      else if (r < 70) send(c, FT_READ, $urandom_range(1) ? pick_hot() : cold[$urandom_range(15)], '0);
      else if (r < 82) send(c, FT_WRITE, cold[$urandom_range(15)], entry_value(c, $urandom));
      else if (r < 88) send(c, FT_UWRITE, cold[$urandom_range(15)], entry_value(c, $urandom));
      else if (r < 93) send(c, FT_UNLOCK, pick_hot(), '0);
      else if (r < 96) send(c, FT_LREAD, cold[$urandom_range(15)], '0);
      else send(c, 5 + $urandom_range(2), pick_hot(), '0);
    end
  endfunction

  // DIRECTED SCENARIOS
  // Each step: cycle relative to T0, core, op, entry, data. The cores' packets
  // follow the normal schedule, so core c runs header c from T0 + 32c + 38.
  typedef struct { int t; int c; int op; int index; int data; } step_t;
  step_t script [$];

  function automatic void scripted_core(int c);
    foreach (script[i]) begin
      if (script[i].c == c && T0 + script[i].t == cyc + 1) begin
        if (!core[c].running) fail($sformatf("script: core %0d not running at %0d", c, script[i].t));
        else if (core[c].busy) fail($sformatf("script: core %0d busy at %0d", c, script[i].t));
        else send(c, script[i].op, script[i].index,
                  script[i].op == FT_WRITE || script[i].op == FT_UWRITE ? entry_value(c, script[i].data) : '0);
      end
    end
  endfunction

  // TRACE
  bit trace;
  always @(posedge clk) if (trace && !rst) begin
    for (int c = 0; c < NC; c++) begin
      if (req_valid[c]) $display("%5d  core %0d pkt %0d  %s %0d", cyc - T0, c, req_pkt[c*8 +: 8],
        req_op[c*3 +: 3] == 0 ? "READ  " : req_op[c*3 +: 3] == 1 ? "LREAD " : req_op[c*3 +: 3] == 2 ? "WRITE " :
        req_op[c*3 +: 3] == 3 ? "UWRITE" : req_op[c*3 +: 3] == 4 ? "UNLOCK" : "BADOP ", req_index[c*11 +: 11]);
      if (release_valid[c]) $display("%5d  core %0d pkt %0d  release", cyc - T0, c, release_pkt[c*8 +: 8]);
      if (rsp_valid[c]) $display("%5d  core %0d pkt %0d      answer err %0d lock %0d data %0d%s", cyc - T0, c,
        rsp_pkt[c*8 +: 8], rsp_err[c], rsp_lock[c], rsp_data[c*128 +: 32],
        core[c].running && rsp_pkt[c*8 +: 8] == core[c].pkt ? "" : " (dropped)");
    end
  end

  // MAIN LOOP
  bit random_mode;

  always @(posedge clk) begin
    if (!rst) begin
      reference_cycle();
      check_responses();
      n_req_valid = '0;
      n_req_op = 'x;
      n_req_index = 'x;
      n_req_wdata = 'x;
      n_req_pkt = 'x;
      n_release_valid = '0;
      n_release_pkt = 'x;
      for (int c = 0; c < NC; c++) core_response(c);
      schedule();
      for (int c = 0; c < NC; c++) begin
        if (random_mode) random_core(c);
        else scripted_core(c);
      end
      req_valid <= n_req_valid;
      req_op <= n_req_op;
      req_index <= n_req_index;
      req_wdata <= n_req_wdata;
      req_pkt <= n_req_pkt;
      release_valid <= n_release_valid;
      release_pkt <= n_release_pkt;
    end
    cyc <= cyc + 1;
  end

  // CONFIGURATION PORT
  task automatic cfg_access(bit we, logic [15:0] addr, logic [127:0] wdata, output logic [31:0] rdata, output bit answered);
    int wait_cycles = 0;
    @(negedge clk);
    cfg_valid = 1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_valid = 0;
    cfg_we = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    answered = 0;
    rdata = 'x;
    while (wait_cycles < 12) begin
      @(posedge clk);
      #0.1;
      if (cfg_rvalid) begin
        if (answered) fail("two cfg_rvalid for one access");
        answered = 1;
        rdata = cfg_rdata;
      end else if (cfg_rdata !== 0) fail("cfg_rdata not zero while cfg_rvalid is low");
      wait_cycles++;
    end
  endtask

  task automatic cfg_write_entry(int n, logic [127:0] value);
    logic [31:0] rd;
    bit ok;
    cfg_access(1, 16'h8000 + 16'(n * 16), value, rd, ok);
    if (!ok) fail($sformatf("cfg write of entry %0d not answered", n));
  endtask

  task automatic cfg_check_entry(int n, logic [127:0] value);
    logic [31:0] rd;
    bit ok;
    for (int w = 0; w < 4; w++) begin
      cfg_access(0, 16'h8000 + 16'(n * 16 + w * 4), '0, rd, ok);
      if (!ok) fail($sformatf("cfg read of entry %0d not answered", n));
      else if (rd !== value[w*32 +: 32]) fail($sformatf("cfg read entry %0d word %0d: %h, expected %h", n, w, rd, value[w*32 +: 32]));
    end
  endtask

  // SCENARIOS
  // T0-relative windows: core c may send from 32c + 38 + 2 to 32c + 141.
  task automatic load_scenario(string name);
    script.delete();
    case (name)
      // A request in flight at the deadline must reach the bank before the
      // release: core 0 sends LREAD at its last cycle behind two requests of
      // cores 1 and 2 to the same bank, so the release arrives while it waits.
      "release_after_request": begin
        script.push_back('{139, 1, FT_READ, 13, 0});
        script.push_back('{139, 2, FT_READ, 21, 0});
        script.push_back('{140, 3, FT_READ, 1029, 0});
        script.push_back('{141, 0, FT_LREAD, 5, 0});
        script.push_back('{160, 1, FT_LREAD, 5, 0});
        script.push_back('{170, 1, FT_UWRITE, 5, 1});
      end
      // A waiting LREAD crosses its core's deadline and is cancelled.
      "wait_across_deadline": begin
        script.push_back('{100, 1, FT_LREAD, 5, 0});
        script.push_back('{110, 0, FT_LREAD, 5, 0});
        script.push_back('{150, 1, FT_UNLOCK, 5, 0});
        script.push_back('{160, 2, FT_LREAD, 5, 0});
        script.push_back('{170, 2, FT_UWRITE, 5, 7});
      end
      // The lock reaches core 0 one cycle before its deadline; its answer is
      // in flight at the deadline and dropped, and the release passes the lock
      // on to core 2 with a fresh read.
      "grant_at_deadline": begin
        script.push_back('{100, 1, FT_LREAD, 6, 0});
        script.push_back('{105, 0, FT_LREAD, 6, 0});
        script.push_back('{106, 2, FT_LREAD, 6, 0});
        script.push_back('{110, 1, FT_WRITE, 6, 3});
        script.push_back('{139, 1, FT_UNLOCK, 6, 0});
        script.push_back('{160, 2, FT_UWRITE, 6, 9});
      end
      // As above with UWRITE: the written entry passes to core 0 in the cycle
      // of its deadline, then on to core 2.
      "pass_at_deadline": begin
        script.push_back('{100, 1, FT_LREAD, 6, 0});
        script.push_back('{105, 0, FT_LREAD, 6, 0});
        script.push_back('{106, 2, FT_LREAD, 6, 0});
        script.push_back('{140, 1, FT_UWRITE, 6, 4});
        script.push_back('{160, 2, FT_UWRITE, 6, 11});
      end
      // Waiting readers go by packet age: core 3 (packet 3) waits first,
      // core 2 (packet 2) later, and core 2 gets the lock first.
      "age_order": begin
        script.push_back('{134, 1, FT_LREAD, 21, 0});
        script.push_back('{136, 3, FT_LREAD, 21, 0});
        script.push_back('{138, 2, FT_LREAD, 21, 0});
        script.push_back('{150, 1, FT_UWRITE, 21, 1});
        script.push_back('{165, 2, FT_UWRITE, 21, 2});
        script.push_back('{180, 3, FT_UWRITE, 21, 3});
      end
      // Requests that reach one bank together go oldest packet first.
      "same_cycle": begin
        script.push_back('{140, 3, FT_LREAD, 13, 0});
        script.push_back('{140, 2, FT_LREAD, 13, 0});
        script.push_back('{140, 1, FT_LREAD, 13, 0});
        script.push_back('{140, 0, FT_READ, 5, 0});
        script.push_back('{150, 1, FT_UNLOCK, 13, 0});
        script.push_back('{160, 2, FT_UNLOCK, 13, 0});
        script.push_back('{170, 3, FT_UNLOCK, 13, 0});
      end
      // Refusal of a second lock (also across banks right after the grant),
      // LREAD of the held entry, UNLOCK of an entry not held, a bad op.
      "refuse": begin
        script.push_back('{100, 1, FT_LREAD, 5, 0});
        script.push_back('{106, 1, FT_LREAD, 6, 0});
        script.push_back('{112, 1, FT_LREAD, 13, 0});
        script.push_back('{118, 1, FT_LREAD, 5, 0});
        script.push_back('{124, 1, FT_UNLOCK, 6, 0});
        script.push_back('{130, 1, 6, 5, 0});
        script.push_back('{136, 1, FT_UWRITE, 6, 5});
        script.push_back('{142, 1, FT_UWRITE, 5, 5});
        script.push_back('{150, 1, FT_LREAD, 6, 0});
        script.push_back('{156, 1, FT_UNLOCK, 6, 0});
      end
      // UWRITE passes its entry, and the writer sends its next request at once
      // to the same bank: the passed entry must not change.
      "pass_then_reuse": begin
        script.push_back('{100, 1, FT_LREAD, 5, 0});
        script.push_back('{102, 2, FT_LREAD, 5, 0});
        script.push_back('{110, 1, FT_UWRITE, 5, 1});
        script.push_back('{116, 1, FT_WRITE, 13, 2});
        script.push_back('{122, 2, FT_UWRITE, 5, 3});
      end
      // A plain WRITE between another core's LREAD and UWRITE is lost to the
      // UWRITE: plain requests ignore locks.
      "plain_write_in_lock": begin
        script.push_back('{100, 1, FT_LREAD, 5, 0});
        script.push_back('{104, 2, FT_WRITE, 5, 99});
        script.push_back('{112, 1, FT_UWRITE, 5, 1});
        script.push_back('{120, 2, FT_READ, 5, 0});
      end
      default: $fatal(1, "unknown scenario %s", name);
    endcase
  endtask

  initial begin
    logic [127:0] init;
    logic [31:0] rd;
    bit ok;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("headers=%d", num_headers)) num_headers = 8;
    trace = $test$plusargs("trace");
    random_mode = test == "random";
    for (int i = 0; i < 16; i++) cold[i] = 100 + 37 * i;
    for (int e = 0; e < 2048; e++) begin
      owner[e] = -1;
      locked_writes[e] = 0;
      sent_locked[e] = 0;
    end
    for (int c = 0; c < NC; c++) core[c] = '{default: 0};
    req_valid = '0;
    release_valid = '0;
    cfg_valid = 0;
    repeat (5) @(posedge clk);
    rst = 0;

    // Entries start with their index; out-of-range accesses get no answer.
    for (int i = 0; i < 6; i++) begin
      init = 128'(hot[i]) << 64;
      cfg_write_entry(hot[i], init);
      ref_mem[hot[i]] = init;
    end
    for (int i = 0; i < 16; i++) begin
      init = {32'(cold[i]), 96'h0};
      cfg_write_entry(cold[i], init);
      ref_mem[cold[i]] = init;
    end
    cfg_check_entry(hot[1], 128'(hot[1]) << 64);
    cfg_check_entry(cold[3], {32'(cold[3]), 96'h0});
    cfg_access(0, 16'h7FF0, '0, rd, ok);
    if (ok) fail("access below 0x8000 answered");
    if (test != "random") load_scenario(test);

    @(negedge clk);
    wait (hdr_next == num_headers);
    repeat (400) @(posedge clk);

    // Final entries: the reference's and the count of locked updates.
    for (int i = 0; i < 6; i++) begin
      cfg_check_entry(hot[i], ref_mem[hot[i]]);
      if (random_mode && ref_mem[hot[i]][31:0] != 32'(sent_locked[hot[i]]))
        fail($sformatf("entry %0d: counter %0d after %0d locked updates", hot[i], ref_mem[hot[i]][31:0], sent_locked[hot[i]]));
      if (sent_locked[hot[i]] != locked_writes[hot[i]])
        fail($sformatf("entry %0d: %0d locked updates sent, %0d reached the bank", hot[i], sent_locked[hot[i]], locked_writes[hot[i]]));
    end
    for (int i = 0; i < 16; i++) cfg_check_entry(cold[i], ref_mem[cold[i]]);
    for (int c = 0; c < NC; c++) if (expq[c].size() != 0) fail($sformatf("core %0d: %0d responses never came", c, expq[c].size()));
    for (int b = 0; b < 8; b++) if (waitq[b].size() != 0 || pend[b].size() != 0) fail($sformatf("bank %0d: requests left", b));
    for (int e = 0; e < 2048; e++) if (owner[e] >= 0) fail($sformatf("entry %0d still locked", e));

    $display("%s N=%0d: %0d headers, %0d served, %0d grants, %0d hand-offs (%0d passed), %0d waits, %0d cancelled, %0d refused, min read latency %0d",
      test, NC, num_headers, served_count, grant_count, handoff_count, pass_count, wait_count, cancel_count, refuse_count, min_read_latency);
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
