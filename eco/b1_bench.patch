--- a/model/hpe_model_pkg.sv
+++ b/model/hpe_model_pkg.sv
@@ -69,6 +69,19 @@
     bit           undetermined;
     string        why;
 
+    // The output for each value of CTRL.SKIP_PARSE_ERR at offset 142. take()
+    // copies one of them into data, out_meta, undetermined and why.
+    bit           parse_error;
+    bit           skip_taken;
+    byte unsigned edit_data[128];
+    logic [63:0]  edit_meta;
+    bit           edit_open;
+    string        edit_why;
+    byte unsigned skip_data[128];
+    logic [63:0]  skip_meta;
+    bit           skip_open;
+    string        skip_why;
+
     // diagnostics
     int           packet;             // k since the last clk reset
     int           core;
@@ -96,6 +109,18 @@
       out_meta = '0;
       undetermined = 0;
       why = "";
+      parse_error = 0;
+      skip_taken = 0;
+      foreach (edit_data[i]) begin
+        edit_data[i] = 8'h00;
+        skip_data[i] = 8'h00;
+      end
+      edit_meta = '0;
+      edit_open = 0;
+      edit_why = "";
+      skip_meta = '0;
+      skip_open = 0;
+      skip_why = "";
       packet = 0;
       core = 0;
       steps = 0;
@@ -119,10 +144,33 @@
       undetermined = 1;
     endfunction
 
+    function void take(bit skip_parse_err);
+      skip_taken = skip_parse_err;
+      if (skip_parse_err) begin
+        data = skip_data;
+        out_meta = skip_meta;
+        undetermined = skip_open;
+        why = skip_why;
+      end else begin
+        data = edit_data;
+        out_meta = edit_meta;
+        undetermined = edit_open;
+        why = edit_why;
+      end
+    endfunction
+
+    // whether the value of SKIP_PARSE_ERR shows in the output
+    function bit skip_shows();
+      if (!parse_error) return 0;
+      if (skip_meta != edit_meta) return 1;
+      for (int i = 0; i < len; i++) if (skip_data[i] != edit_data[i]) return 1;
+      return 0;
+    endfunction
+
     function string summary();
       string text;
-      text = $sformatf("packet %0d core %0d len %0d beats %0d out_meta %h steps %0d fields %0d %s after %0d instructions, %0d edit fetches",
-                       packet, core, len, beats, out_meta, steps, fields, core_end.name(), instructions, edit_fetches);
+      text = $sformatf("packet %0d core %0d len %0d beats %0d out_meta %h steps %0d fields %0d %s after %0d instructions, %0d edit fetches, SKIP_PARSE_ERR %0d",
+                       packet, core, len, beats, out_meta, steps, fields, core_end.name(), instructions, edit_fetches, skip_taken);
       if (undetermined) text = {text, " UNDETERMINED: ", why};
       return text;
     endfunction
@@ -173,7 +221,9 @@
     int ft_latency_instructions = 10;   // after this many, an unpolled READ or write is complete
 
     // CONFIGURATION
+    logic [7:0]  version = 8'h02;
     bit          run;
+    bit          skip_parse_err;
     int          packets;
     int unsigned headers_in;
     bit          cfg_error;             // the last ring access was refused
@@ -278,6 +328,7 @@
         staging_owner[w] = OWNER_NONE;
       end
       run = 0;
+      skip_parse_err = 0;
       packets = 0;
       headers_in = 0;
       serial = 0;
@@ -316,7 +367,10 @@
       cfg_error = 0;
       if (addr < 16'h1000) begin
         case ({addr[15:2], 2'b00})
-          16'h0000: run = data[0];
+          16'h0000: begin
+            run = data[0];
+            skip_parse_err = data[1];
+          end
           16'h0004, 16'h0008, 16'h000C, 16'h0010: ;
           default: cfg_error = 1;
         endcase
@@ -370,13 +424,13 @@
       cfg_known = '1;
       if (addr < 16'h1000) begin
         case ({addr[15:2], 2'b00})
-          16'h0000: return {31'd0, run};
+          16'h0000: return {30'd0, skip_parse_err, run};
           16'h0004: begin
             // drained depends on headers in flight, which the model does not see
             cfg_known = 32'hFFFF_FFFE;
             return {30'd0, run, 1'b1};
           end
-          16'h0008: return {16'd0, 8'h01, 8'(num_cores)};
+          16'h0008: return {16'd0, version, 8'(num_cores)};
           16'h000C, 16'h0010: return headers_in;
           default: begin
             cfg_error = 1;
@@ -435,6 +489,7 @@
       for (int w = 0; w < 3; w++) staging_owner[w] = OWNER_NONE;
 
       run = 0;
+      skip_parse_err = 0;
       packets = 0;
       headers_in = 0;
       serial += num_cores;
@@ -1193,7 +1248,12 @@
       logic [55:0] software;
       bit          edit_cut;
       bit          applied;
+      bit          open_before;
+      string       why_before;
 
+      // a header that skips its edit for a parse error keeps only the doubts of the walk and the core
+      open_before = result.undetermined;
+      why_before = result.why;
       fetch = 0;
       pc = 0;
       ended = 0;
@@ -1317,6 +1377,31 @@
       result.out_meta[FLAG_EDIT_SKIP] = ending != ENDED_DONE || edit_cut;
       result.pkt_status = packet_status();
       if (!applied) result.data = header.data;
+
+      // SKIPPED PARSE ERRORS
+      result.parse_error = parse_short || parse_cut;
+      result.edit_data = result.data;
+      result.edit_meta = result.out_meta;
+      result.edit_open = result.undetermined;
+      result.edit_why = result.why;
+      if (result.parse_error) begin
+        result.skip_data = header.data;
+        result.skip_meta = result.out_meta;
+        result.skip_meta[FLAG_EDIT_CUT] = 1'b0;
+        result.skip_meta[FLAG_EDIT_SKIP] = 1'b1;
+        result.skip_open = open_before;
+        result.skip_why = why_before;
+        if (ending == ENDED_DONE && (!ometa_lo_known || !ometa_hi_known)) begin
+          result.skip_open = 1;
+          result.skip_why = {why_before, why_before.len() != 0 ? "; " : "", "OMETA holds a value the model does not know"};
+        end
+      end else begin
+        result.skip_data = result.edit_data;
+        result.skip_meta = result.edit_meta;
+        result.skip_open = result.edit_open;
+        result.skip_why = result.edit_why;
+      end
+      result.take(skip_parse_err);
     endfunction
 
     local function void apply(edit_set_t sets[$], int ip_at, bit ip_at_known, int l4_at, bit l4_at_known, bit l4_udp);
--- a/tb/hpe_tb.sv
+++ b/tb/hpe_tb.sv
@@ -27,6 +27,8 @@
 
   // PLUSARGS
   string  test = "workload";
+  int     version = 2;                 // INFO[15:8] expected; 1 for A0 and B0
+  string  skip_case = "";              // one case of the skip_parse run
   real    period_ns = 0.833;
   int     seed = 1;
   int     node = 9;
@@ -418,6 +420,103 @@
   byte unsigned out_bytes[128];
   logic [63:0]  out_meta_first;
 
+  // SKIP_PARSE_ERR AS TAKEN
+  // A CTRL write lands somewhere between its issue and its response, so a
+  // header whose offset 142 falls in between may take either value. The
+  // margin allows for a write that lands a few cycles after its response.
+  localparam int SKIP_AT = 142;
+  localparam int SKIP_MARGIN = 4;
+
+  class skip_write;
+    longint issued;
+    longint answered = -1;        // until the response
+    bit     old_value;
+    bit     new_value;
+    // headers whose output shows the value they took: after the window and
+    // before the next write, and in the window
+    int     sure_after = 0;
+    int     near_old = 0;
+    int     near_new = 0;
+    longint near_at[$];
+    bit     near_value[$];
+    string  near_name[$];
+  endclass
+
+  skip_write skip_writes[$];
+  bit        skip_start = 0;      // before the first write since the clk reset
+
+  // Narrows a write's window once the bench has placed the write better, and
+  // checks the headers already taken as near it.
+  function void narrow_skip(skip_write w, longint earliest, longint latest);
+    if (earliest < w.issued || (w.answered >= 0 && latest > w.answered + SKIP_MARGIN))
+      fail($sformatf("CTRL write placed at %0d to %0d, outside its window of %0d to %0d", earliest, latest, w.issued, w.answered));
+    foreach (w.near_at[i]) begin
+      if ((w.near_at[i] < earliest && w.near_value[i] != w.old_value) || (w.near_at[i] > latest && w.near_value[i] != w.new_value))
+        fail($sformatf("%s: took SKIP_PARSE_ERR %0d at cycle %0d, but the write landed between %0d and %0d",
+                       w.near_name[i], w.near_value[i], w.near_at[i], earliest, latest));
+    end
+    w.issued = earliest;
+    w.answered = latest - SKIP_MARGIN;
+  endfunction
+
+  function bit skip_now();
+    return skip_writes.size() != 0 ? skip_writes[skip_writes.size() - 1].new_value : skip_start;
+  endfunction
+
+  function bit output_is(hpe_result r, int len);
+    if (out_meta != r.out_meta) return 0;
+    for (int i = 0; i < len; i++) if (out_bytes[i] != r.data[i]) return 0;
+    return 1;
+  endfunction
+
+  // Sets the model's result to the value that the header took. Near a write,
+  // the output decides, but the bit may change only once inside the window.
+  function void take_skip(tb_expect e, string name);
+    hpe_result r;
+    longint    at;
+    bit        value;
+    bit        fits_old;
+    bit        fits_new;
+    skip_write w;
+    int        i;
+
+    r = e.result;
+    at = e.start + SKIP_AT;
+    value = skip_start;
+    for (i = 0; i < skip_writes.size(); i++) begin
+      if (at < skip_writes[i].issued) break;
+      if (skip_writes[i].answered < 0 || at <= skip_writes[i].answered + SKIP_MARGIN) break;
+      value = skip_writes[i].new_value;
+    end
+
+    if (i == skip_writes.size() || at < skip_writes[i].issued || skip_writes[i].old_value == skip_writes[i].new_value) begin
+      r.take(value);
+      if (r.skip_shows() && i > 0) skip_writes[i - 1].sure_after++;
+      return;
+    end
+
+    w = skip_writes[i];
+    r.take(w.new_value);
+    fits_new = output_is(r, e.header.len);
+    r.take(w.old_value);
+    fits_old = output_is(r, e.header.len);
+    if (!r.skip_shows()) return;
+    if (fits_new || fits_old) begin
+      value = fits_new && !fits_old ? w.new_value : w.old_value;
+      r.take(value);
+      if (value == w.new_value) w.near_new++;
+      else w.near_old++;
+      if (value == w.old_value && w.near_new != 0)
+        fail($sformatf("%s: took SKIP_PARSE_ERR %0d after an earlier header took %0d", name, w.old_value, w.new_value));
+      w.near_at.push_back(at);
+      w.near_value.push_back(value);
+      w.near_name.push_back(name);
+    end else if (out_meta[B_SKIP] == (w.new_value ? r.skip_meta[B_SKIP] : r.edit_meta[B_SKIP])) begin
+      // neither fits: the mismatches are reported against the value whose EDIT_SKIP the output has
+      r.take(w.new_value);
+    end
+  endfunction
+
   function void check_header(tb_expect e);
     hpe_result    r;
     tb_item       item;
@@ -429,6 +528,7 @@
     item = e.item;
     name = item != null ? $sformatf("%s (id %0d, k %0d)", item.name, item.id, e.number) : $sformatf("header k %0d", e.number);
     checked++;
+    take_skip(e, name);
 
     // reference model
     if (r.undetermined) begin
@@ -461,6 +561,12 @@
         end
       end
     end
+    if (item.edited) begin
+      bit same;
+      same = 1;
+      for (int i = 0; i < e.header.len; i++) if (out_bytes[i] != e.header.data[i]) same = 0;
+      if (same) fail($sformatf("%s: left unedited, must be edited", name));
+    end
 
     // the bench's own prediction of the normal program
     p = item.packet;
@@ -600,6 +706,8 @@
       reset_event = 0;
       reset_fall = cycle;
       model.clk_reset(expect_queue.size() + (out_expect != null ? 1 : 0));
+      skip_writes.delete();
+      skip_start = 0;
       foreach (expect_queue[i]) forget_flow(expect_queue[i].item);
       if (out_expect != null) forget_flow(out_expect.item);
       if (in_state == IN_OPEN) forget_flow(in_item);
@@ -645,8 +753,20 @@
     logic [31:0] rdata;
     bit lost;
     bit refused;
+    skip_write window;
     refused = write_refused(addr);
+    if (addr == CTRL) begin
+      window = new;
+      window.issued = cycle;
+      window.old_value = skip_now();
+      window.new_value = data[1];
+      skip_writes.push_back(window);
+    end
     ring.access(2'd1, addr, data, rdata, err, lost);
+    if (window != null) begin
+      if (lost || err) window.new_value = window.old_value;
+      window.answered = cycle;
+    end
     if (lost) begin
       fail($sformatf("write of %h to %h lost", data, addr));
       return;
@@ -681,13 +801,17 @@
     else if (!err && ((data ^ want) & known) != 0) fail($sformatf("read of %h: %h, expected %h", addr, data, want));
   endtask
 
+  function logic [31:0] info_word();
+    return {16'd0, 8'(version), 8'(NUM_CORES)};
+  endfunction
+
   task automatic wait_ready();
     logic [31:0] data;
     bit err;
     for (int i = 0; i < 40; i++) begin
       cfg_read(INFO, data, err);
       if (!err) begin
-        if (data != {16'd0, 8'h01, 8'(NUM_CORES)}) fail($sformatf("INFO reads %h", data));
+        if (data != info_word()) fail($sformatf("INFO reads %h, expected %h", data, info_word()));
         return;
       end
     end
@@ -696,10 +820,14 @@
 
   task automatic set_run(input bit run);
     run_state = -1;
-    write_ok(CTRL, {31'd0, run});
+    write_ok(CTRL, {30'd0, model.skip_parse_err, run});
     run_state = run;
   endtask
 
+  task automatic set_skip(input bit skip);
+    write_ok(CTRL, {30'd0, skip, model.run});
+  endtask
+
   task automatic stop_and_drain();
     logic [31:0] data;
     bit err;
@@ -1436,7 +1564,7 @@
       tag = ring.issue(2'd0, round % 2 ? INFO : CTRL, 32'h0);
       ring.collect(tag, data, err, lost);
       if (lost) fail("read in the first ring_clk cycle after the clk reset lost");
-      else if (!err && data != (round % 2 ? {16'd0, 8'h01, 8'(NUM_CORES)} : 32'h0))
+      else if (!err && data != (round % 2 ? info_word() : 32'h0))
         fail($sformatf("read right after the clk reset gives %h", data));
       else note($sformatf("read right after the clk reset: err %b", err));
       wait_ready();
@@ -1656,6 +1784,376 @@
     read_check(HDR_OUT, data);
   endtask
 
+  // SKIPPING HEADERS THAT FAILED TO PARSE
+  // The run's own configuration, kept small because every ring command costs
+  // about 150 cycles. Bytes 0 and 1 pick the walk: byte 0 SELECT_LOOP enters a
+  // state that loops, SELECT_DEEP one that reads a word, both at the base that
+  // byte 1 gives; any other byte 0 ends the walk after bytes 0 and 1. Every
+  // core copies META_LO to RES0 and OMETA_LO. Core 0 also faults when META_HI
+  // is unmapped and loops to its deadline when META_HI is 0. The edit program
+  // writes RES0 over bytes 0 to 3 and loops when RES0 bit 8 is set.
+  localparam logic [7:0] SELECT_LOOP = 8'hC7;
+  localparam logic [7:0] SELECT_DEEP = 8'hA5;
+  localparam logic [7:0] B1_VERSION = 8'h02;
+
+  typedef enum int {WALK_PLAIN, WALK_DEEP, WALK_DEEP_SHORT, WALK_FAR, WALK_LOOP} walk_e;
+  typedef enum int {CORE_ECALL, CORE_FAULT, CORE_TIMEOUT} core_e;
+  typedef enum int {PARSE_ENDS, PARSE_SHORT, PARSE_CUT} parse_e;
+
+  task automatic load_skip_config();
+    logic [63:0] graph[$];
+    logic [63:0] edits[$];
+    logic [31:0] code[$];
+    logic [15:0] addrs[$];
+    logic [31:0] values[$];
+
+    // state 0: type, then the base of the next state
+    graph.push_back(graph_entry(2, 1, 0, 8, 5, 0, 8'd0, 1, SELECT_LOOP, 2));
+    graph.push_back(graph_entry(1, 0, 8, 8, 6, 127, 8'd0, 1, SELECT_DEEP, 3));
+    // state 2 loops a byte at a time, state 3 reads a word
+    graph.push_back(graph_entry(0, 0, 0, 8, 0, 2, 8'd1, 0, 0, 0));
+    graph.push_back(graph_entry(0, 0, 0, 32, 7, 127, 8'd0, 0, 0, 0));
+    foreach (graph[e]) begin
+      write_ok(16'(16'h1000 + 8 * e), graph[e][31:0]);
+      write_ok(16'(16'h1004 + 8 * e), graph[e][63:32]);
+    end
+
+    edits.push_back(edit_set(0, 0, 0, 0, 4));
+    edits.push_back(edit_branch(0, 8, 1));
+    edits.push_back(EDIT_END);
+    foreach (edits[e]) begin
+      write_ok(16'(16'h2000 + 8 * e), edits[e][31:0]);
+      write_ok(16'(16'h2004 + 8 * e), edits[e][63:32]);
+    end
+
+    for (int c = 0; c < NUM_CORES; c++) begin
+      code.delete();
+      code.push_back(rv_lui(1, 1));
+      code.push_back(rv_load(RV_WORD, 2, 1, 'h08));
+      code.push_back(rv_store(RV_WORD, 2, 1, 'h20));
+      code.push_back(rv_store(RV_WORD, 2, 1, 'h40));
+      // core 0 ends as META_HI asks
+      if (c == 0) begin
+        code.push_back(rv_load(RV_WORD, 3, 1, 'h0C));
+        code.push_back(rv_beq(3, 0, 0));
+        code.push_back(rv_load(RV_WORD, 0, 3, 0));
+      end
+      code.push_back(RV_ECALL);
+      foreach (code[w]) begin
+        addrs.push_back(16'(16'h4000 + 16'h800 * c + 4 * w));
+        values.push_back(code[w]);
+      end
+    end
+    write_words(addrs, values);
+  endtask
+
+  function parse_e parse_of(logic [7:0] select, logic [7:0] base, int len);
+    if (len < 2) return PARSE_SHORT;
+    if (select != SELECT_LOOP && select != SELECT_DEEP) return PARSE_ENDS;
+    if (base > 127) return PARSE_SHORT;
+    if (select == SELECT_DEEP) return int'(base) + 4 <= len ? PARSE_ENDS : PARSE_SHORT;
+    return int'(base) + 7 <= len ? PARSE_CUT : PARSE_SHORT;
+  endfunction
+
+  // What the bench expects of a header of this configuration when it takes
+  // SKIP_PARSE_ERR at skip, or with skip -1 what holds for both values. kept
+  // is the length that the engine keeps.
+  function void expect_skip(tb_item item, int kept, int skip);
+    parse_e      parse;
+    core_e       core;
+    bit          edit_loop;
+    logic [55:0] software;
+    logic [63:0] set[2];
+    logic [63:0] clear[2];
+    bit          unedited[2];
+    bit          edited[2];
+
+    parse = parse_of(item.bytes[0], item.bytes[1], kept);
+    core = item.meta[63:32] == 0 ? CORE_TIMEOUT : item.meta[45] ? CORE_FAULT : CORE_ECALL;
+    edit_loop = item.meta[8];
+    software = core == CORE_ECALL ? {24'd0, item.meta[31:0]} : 56'd0;
+    for (int value = 0; value < 2; value++) begin
+      set[value] = {8'h00, software};
+      clear[value] = {8'h00, ~software};
+      set[value][B_SHORT] = parse == PARSE_SHORT;
+      clear[value][B_SHORT] = parse != PARSE_SHORT;
+      set[value][B_CUT] = parse == PARSE_CUT;
+      clear[value][B_CUT] = parse != PARSE_CUT;
+      set[value][B_FAULT] = core == CORE_FAULT;
+      clear[value][B_FAULT] = core != CORE_FAULT;
+      set[value][B_TIMEOUT] = core == CORE_TIMEOUT;
+      clear[value][B_TIMEOUT] = core != CORE_TIMEOUT;
+      clear[value][B_TRUNC] = 1;
+      clear[value][B_LONG] = 1;
+      unedited[value] = 1;
+      edited[value] = 0;
+      if (value == 1 && parse != PARSE_ENDS) begin
+        set[value][B_SKIP] = 1;
+        clear[value][B_EDIT_CUT] = 1;
+      end else if (core != CORE_ECALL) begin
+        set[value][B_SKIP] = 1;
+        clear[value][B_EDIT_CUT] = !edit_loop;
+      end else if (edit_loop) begin
+        set[value][B_SKIP] = 1;
+        set[value][B_EDIT_CUT] = 1;
+      end else begin
+        clear[value][B_SKIP] = 1;
+        clear[value][B_EDIT_CUT] = 1;
+        unedited[value] = 0;
+        edited[value] = 1;
+      end
+    end
+    if (skip >= 0) begin
+      item.meta_set = set[skip];
+      item.meta_clear = clear[skip];
+      item.unedited = unedited[skip];
+      item.edited = edited[skip];
+    end else begin
+      item.meta_set = set[0] & set[1];
+      item.meta_clear = clear[0] & clear[1];
+      item.unedited = unedited[0] && unedited[1];
+      item.edited = edited[0] && edited[1];
+    end
+  endfunction
+
+  // META_LO is the complement of bytes 0 to 3, so that the edit changes each
+  // of them, and byte 2 sets its bit 8. META_HI ends core 0's program: an
+  // unmapped address faults, 0 loops and an MMIO register is read. Headers
+  // that must fault or time out are sent to core 0.
+  function tb_item skip_item(string name, walk_e walk, int len, int skip, core_e core = CORE_ECALL, bit edit_loop = 0);
+    tb_item      item;
+    logic [31:0] meta_hi;
+    int          kept;
+    item = new(name);
+    item.id = next_id++;
+    for (int i = 0; i < len; i++) item.bytes.push_back(8'(random.next()));
+    item.resize(len, random);
+    kept = len < 128 ? len : 128;
+    case (walk)
+      WALK_PLAIN: begin
+        while (item.bytes[0] inside {SELECT_LOOP, SELECT_DEEP}) item.bytes[0] = 8'(random.next());
+      end
+      WALK_DEEP: begin
+        item.bytes[0] = SELECT_DEEP;
+        item.bytes[1] = 8'(random.range(0, kept - 4));
+      end
+      WALK_DEEP_SHORT: begin
+        item.bytes[0] = SELECT_DEEP;
+        item.bytes[1] = 8'(random.range(kept - 3, 127));
+      end
+      WALK_FAR: begin
+        item.bytes[0] = random.chance(50) ? SELECT_DEEP : SELECT_LOOP;
+        item.bytes[1] = 8'(random.range(128, 255));
+      end
+      // At the cut the next base is 7 bytes on, and past byte 127 the model
+      // can't tell a cut walk from a short one, so the loop starts at 120 at most.
+      default: begin
+        item.bytes[0] = SELECT_LOOP;
+        item.bytes[1] = 8'(random.range(0, kept < 128 ? kept - 7 : 120));
+      end
+    endcase
+    item.bytes[2][0] = !edit_loop;
+    case (core)
+      CORE_FAULT: meta_hi = 32'h0000_2000 | (random.next() & 32'h0000_0FFC);
+      CORE_TIMEOUT: meta_hi = 32'h0;
+      default: meta_hi = 32'h0000_1000 + 4 * random.range(0, 4);
+    endcase
+    item.meta = {meta_hi, ~{item.bytes[0], item.bytes[1], item.bytes[2], item.bytes[3]}};
+    expect_skip(item, kept, skip);
+    return item;
+  endfunction
+
+  function void skip_pad(int core);
+    while (queued % NUM_CORES != core) send(skip_item("plain walk", WALK_PLAIN, random.range(2, 128), int'(model.skip_parse_err)));
+  endfunction
+
+  function void send_mix(int count, int skip);
+    for (int i = 0; i < count; i++) begin
+      case (i % 4)
+        0: send(skip_item("plain walk", WALK_PLAIN, random.range(2, 128), skip));
+        1: send(skip_item("deep word past the end", WALK_DEEP_SHORT, random.range(4, 128), skip));
+        2: send(skip_item("looping walk", WALK_LOOP, random.range(7, 128), skip));
+        default: send(i % 8 == 3 ? skip_item("base past byte 127", WALK_FAR, random.range(2, 128), skip)
+                                 : skip_item("deep word", WALK_DEEP, random.range(4, 128), skip));
+      endcase
+    end
+  endfunction
+
+  function bit case_on(string name);
+    return skip_case == "" || skip_case == name;
+  endfunction
+
+  task automatic check_ctrl(input bit skip, input bit run);
+    logic [31:0] data;
+    read_check(CTRL, data);
+    if (data != {30'd0, skip, run}) fail($sformatf("CTRL reads %h, written with SKIP_PARSE_ERR %0d and run %0d", data, skip, run));
+  endtask
+
+  // INFO is held to B1's version whatever +version says, since the run tests a function of B1.
+  task automatic skip_version();
+    logic [31:0] data;
+    bit          err;
+    cfg_read(INFO, data, err);
+    if (err || data != {16'd0, B1_VERSION, 8'(NUM_CORES)})
+      fail($sformatf("INFO reads %h (err %b), B1 has version %h", data, err, B1_VERSION));
+  endtask
+
+  task automatic skip_read_back();
+    set_skip(1);
+    check_ctrl(1, 1);
+    set_run(0);
+    check_ctrl(1, 0);
+    set_run(1);
+    set_skip(0);
+    check_ctrl(0, 1);
+  endtask
+
+  // Short and cut walks among good ones, with cores that fault or time out,
+  // edit programs that would be cut, and headers truncated or too long.
+  task automatic skip_parse_errors();
+    tb_item item;
+    set_skip(1);
+    send(skip_item("plain walk", WALK_PLAIN, random.range(2, 128), 1));
+    send(skip_item("base past byte 127", WALK_FAR, random.range(2, 128), 1));
+    send(skip_item("looping walk", WALK_LOOP, random.range(7, 128), 1));
+    send(skip_item("deep word", WALK_DEEP, random.range(4, 128), 1));
+    send(skip_item("deep word past the end", WALK_DEEP_SHORT, random.range(4, 128), 1));
+    send(skip_item("one byte", WALK_PLAIN, 1, 1));
+    send(skip_item("looping walk, edit program cut", WALK_LOOP, random.range(7, 128), 1, CORE_ECALL, 1));
+    send(skip_item("deep word past the end, edit program cut", WALK_DEEP_SHORT, random.range(4, 128), 1, CORE_ECALL, 1));
+    send(skip_item("plain walk, edit program cut", WALK_PLAIN, random.range(2, 128), 1, CORE_ECALL, 1));
+    skip_pad(0);
+    send(skip_item("base past byte 127, core faults", WALK_FAR, random.range(2, 128), 1, CORE_FAULT));
+    skip_pad(0);
+    send(skip_item("looping walk, core times out", WALK_LOOP, random.range(7, 128), 1, CORE_TIMEOUT));
+    skip_pad(0);
+    send(skip_item("deep word past the end, core faults, edit program cut", WALK_DEEP_SHORT, random.range(4, 128), 1, CORE_FAULT, 1));
+    skip_pad(0);
+    send(skip_item("plain walk, core faults", WALK_PLAIN, random.range(2, 128), 1, CORE_FAULT));
+
+    // the window closes after one beat, before the word that the walk reads
+    item = skip_item("one beat of a deep walk", WALK_DEEP, 128, 1);
+    item.bytes[1] = 8'(random.range(29, 124));
+    item.meta[31:16] = ~{item.bytes[0], item.bytes[1]};
+    item.gaps[1] = 12;
+    expect_skip(item, 32, 1);
+    item.meta_set[B_TRUNC] = 1;
+    item.meta_clear[B_TRUNC] = 0;
+    send(item);
+    for (int t = 0; t < 2; t++) begin
+      item = skip_item(t ? "six beats, deep walk" : "six beats, looping walk", t ? WALK_DEEP : WALK_LOOP, 6 * 32 - 5, 1);
+      item.meta_set[B_LONG] = 1;
+      item.meta_clear[B_LONG] = 0;
+      send(item);
+    end
+    send(skip_item("plain walk", WALK_PLAIN, random.range(2, 128), 1));
+    drain();
+    set_skip(0);
+  endtask
+
+  // Written with no header in flight, each batch takes the value exactly.
+  task automatic skip_between_headers();
+    set_skip(1);
+    send_mix(6, 1);
+    drain();
+    set_skip(0);
+    send_mix(6, 0);
+    drain();
+  endtask
+
+  // Written in full-rate traffic: headers whose offset 142 is clearly before
+  // or after the write take the old or new value, those near it either, with
+  // one change among them. The second write also stops the engine. The slot
+  // start where in_tready stays low then places it within a slot, which
+  // narrows its window to about 40 cycles and checks the offset at which
+  // headers take the bit.
+  localparam int RUN_SKEW = 8;     // cycles from CTRL to in_tready, at most
+
+  task automatic skip_in_flight();
+    skip_write writes[$];
+    int        start;
+    int        earlier;
+    longint    last_start;
+    writes.push_back(skip_writes[skip_writes.size() - 1]);
+    earlier = writes[0].sure_after;
+    start = headers_in;
+    send_mix(32, -1);
+
+    while (headers_in < start + 10) @(posedge clk);
+    set_skip(1);
+    writes.push_back(skip_writes[skip_writes.size() - 1]);
+
+    while (headers_in < start + 24) @(posedge clk);
+    run_state = -1;
+    write_ok(CTRL, {30'd0, 1'b0, 1'b0});
+    run_state = 0;
+    writes.push_back(skip_writes[skip_writes.size() - 1]);
+    last_start = in_start;
+    if (send_queue.size() == 0) fail("no header waits at the stop");
+    narrow_skip(writes[2], last_start - RUN_SKEW, last_start + SLOT + SKIP_MARGIN);
+    set_run(1);
+    drain();
+
+    writes[0].sure_after -= earlier;
+    for (int k = 1; k < writes.size(); k++) begin
+      note($sformatf("SKIP_PARSE_ERR write %0d (to %0d) in traffic: headers that show the value: %0d before, %0d near it with the old value and %0d with the new, %0d after",
+                     k, writes[k].new_value, writes[k - 1].sure_after, writes[k].near_old, writes[k].near_new, writes[k].sure_after));
+      if (writes[k - 1].sure_after == 0 || writes[k].sure_after == 0)
+        fail($sformatf("SKIP_PARSE_ERR write %0d in traffic has no header with a parse error clearly on each side", k));
+    end
+  endtask
+
+  // The bit is set, then a clk reset falls with headers in flight. Software
+  // sets run on top of the CTRL that it reads back, so a bit that survived the
+  // reset would skip the parse errors after it.
+  task automatic skip_clk_reset();
+    logic [31:0] data;
+    bit          err;
+    set_skip(1);
+    check_ctrl(1, 1);
+    send_mix(5, -1);
+    wait_sent();
+    repeat (30) @(posedge clk);
+    #(0.21);
+    rst_n = 1'b0;
+    #(4.1);
+    rst_n = 1'b1;
+    wait_ready();
+    cfg_read(CTRL, data, err);
+    if (err || data != 32'h0) fail($sformatf("CTRL reads %h (err %b) after the clk reset", data, err));
+    run_state = -1;
+    write_ok(CTRL, data | 32'h1);
+    run_state = 1;
+    send_mix(6, 0);
+    drain();
+  endtask
+
+  task automatic test_skip_parse();
+    string cases[6] = '{"version", "read_back", "parse_errors", "between_headers", "in_flight", "clk_reset"};
+    bit    known;
+    int    open;
+    known = skip_case == "";
+    foreach (cases[i]) if (cases[i] == skip_case) known = 1;
+    if (!known) begin
+      fail($sformatf("no case %s in test skip_parse", skip_case));
+      return;
+    end
+
+    power_on();
+    load_skip_config();
+    set_run(1);
+    open = undetermined;
+    if (case_on("version")) skip_version();
+    if (case_on("read_back")) skip_read_back();
+    if (case_on("parse_errors")) skip_parse_errors();
+    if (case_on("between_headers")) skip_between_headers();
+    if (case_on("in_flight")) skip_in_flight();
+    if (case_on("clk_reset")) skip_clk_reset();
+    drain();
+    stop_and_drain();
+    if (undetermined != open) fail($sformatf("the model left %0d headers open", undetermined - open));
+  endtask
+
   // OWN PROGRAMS
   // Byte 0 of a header picks its walk in the bench's own parse graph: 0 to 3 a
   // 17-bit length field shifted by that much, then a word into x2; 4 no field;
@@ -2141,10 +2639,13 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("limit_ns=%d", limit_ns));
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("version=%d", version));
+    void'($value$plusargs("case=%s", skip_case));
     if (!$value$plusargs("node=%d", node)) node = 9 + test.len() % 17;
     ring_node_id = 5'(node);
     random = new(seed + test.len());
     model = new(NUM_CORES);
+    model.version = 8'(version);
     for (int i = 0; i < 2048; i++) begin
       shadow_known[i] = 0;
       shadow[i] = '0;
@@ -2170,6 +2671,7 @@
       "programs":      test_programs();
       "reset_edges":   test_reset_edges();
       "jumps":         test_jumps();
+      "skip_parse":    test_skip_parse();
       default:         fail($sformatf("no test %s", test));
     endcase
 
--- a/tb/hpe_tb_pkg.sv
+++ b/tb/hpe_tb_pkg.sv
@@ -258,6 +258,7 @@
     // expectations of the case, on top of the reference model
     bit           predict;            // bench predicts NAT and out_meta (normal program)
     bit           unedited;
+    bit           edited;             // some byte must differ from the header as it came in
     bit           check_checksums;
     logic [63:0]  meta_set;           // out_meta bits that must be one
     logic [63:0]  meta_clear;         // out_meta bits that must be zero
@@ -270,6 +271,7 @@
       meta = '0;
       predict = 0;
       unedited = 0;
+      edited = 0;
       check_checksums = 0;
       meta_set = '0;
       meta_clear = '0;
