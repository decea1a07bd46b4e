// Field extractor: header windows and the parse-graph walker.
module hpe_extractor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         win_we,
  input  logic         win_sel,
  input  logic [1:0]   win_beat,
  input  logic [255:0] win_data,

  input  logic         rec_valid,
  input  logic [7:0]   rec_len,

  input  logic         walk_start,
  input  logic [7:0]   walk_pkt,
  input  logic [2:0]   walk_core,

  output logic         fld_valid,
  output logic [2:0]   fld_core,
  output logic [4:0]   fld_dest,
  output logic [31:0]  fld_value,
  output logic         walk_done,
  output logic [2:0]   walk_done_core,
  output logic         walk_short,
  output logic         walk_cut,

  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  localparam logic [6:0] STATE_END       = 7'd127;
  localparam int         LAST_STEP       = hpe_pkg::STEPS - 1;
  localparam int         LAST_FETCH_STEP = LAST_STEP - 3;

  // WINDOWS
  // Each beat row of each window has its own clock gate, so a row is only
  // clocked when ingress writes it and needs no load multiplexer.
  logic [1:0][1023:0] windows;

  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic         gclk;
      logic [255:0] row;

      hpe_clock_gate u_gate (
        .clk     (clk),
        .en      (win_we && win_sel == 1'(w) && win_beat == 2'(b)),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        row <= win_data;
      end

      assign windows[w][256*b +: 256] = row;
    end
  end

  // HEADER LENGTH
  logic [7:0] header_len;

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      header_len <= rec_len;
    end
  end

  // CONFIGURATION PORT
  logic        config_hit;
  logic        config_req;
  logic        config_we;
  logic [6:0]  config_entry;
  logic        config_word;
  logic [63:0] config_wdata;
  logic [2:0]  config_pipe;

  assign config_hit = cfg_valid && (cfg_addr[15:10] == 6'b000100);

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

  // WALK START
  // A walk starts three cycles before its step 0. The previous walk may
  // still run its last two steps then, so its core and window are taken
  // over only in the cycle before step 0.
  logic [1:0] start_pipe;               // cycles 8 and 9
  logic       launch;
  logic       start_window;
  logic [2:0] start_core;

  assign launch = start_pipe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= 2'd0;
    end else begin
      start_pipe <= {start_pipe[0], walk_start};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      start_window <= walk_pkt[0];
      start_core   <= walk_core;
    end
  end

  // WINDOW SELECT
  // The walk's window is selected by 16 copies of its select, one for every
  // 64 bits, so that no select net spans the whole window.
  logic [1:0][15:0] window_select;
  logic [1023:0]    window;

  always_ff @(posedge clk) begin
    if (launch) begin
      window_select[0] <= {16{!start_window}};
      window_select[1] <= {16{start_window}};
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_window_group
    assign window[64*g +: 64] = (windows[0][64*g +: 64] & {64{window_select[0][g]}})
                              | (windows[1][64*g +: 64] & {64{window_select[1][g]}});
  end

  // PARSE-GRAPH MEMORY
  logic        mem_req;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] entry;

  hpe_sram_128x64 u_graph (
    .clk   (clk),
    .req   (mem_req),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (config_wdata),
    .rdata (entry)
  );

  logic [1:0]  entry_kind;
  logic [3:0]  entry_rem;
  logic [8:0]  entry_off;
  logic [4:0]  entry_width;
  logic [4:0]  entry_dest;
  logic [6:0]  entry_next;
  logic [7:0]  entry_len;
  logic        entry_rv;
  logic [15:0] entry_rval;
  logic [6:0]  entry_rnext;

  assign entry_kind  = entry[63:62];
  assign entry_rem   = entry[61:58];
  assign entry_off   = entry[57:49];
  assign entry_width = entry[48:44];
  assign entry_dest  = entry[43:39];
  assign entry_next  = entry[38:32];
  assign entry_len   = entry[31:24];
  assign entry_rv    = entry[23];
  assign entry_rval  = entry[22:7];
  assign entry_rnext = entry[6:0];

  // WALK STATE
  logic        active;
  logic [4:0]  step;
  logic [2:0]  tag_first;               // fetch pipeline, stage 2 is this step
  logic [2:0]  tag_follow;
  logic [1:0]  ahead_pipe;              // cycles after the walker fetched a state
  logic [3:0]  more;                    // entries of the state still to process
  logic [3:0]  fetch_left;              // entries of the state still to fetch
  logic        resolved;
  logic        stopping;
  logic        has_length;
  logic [6:0]  target;
  logic [6:0]  fetch_addr;
  logic [2:0]  walk_core_q;

  // The base is held as two parts whose sum is the byte offset. A length
  // field leaves its shifted value in the second part, so the carry of that
  // sum is resolved by the next step's carry-save decode and not in the loop.
  logic [8:0]  base_held;
  logic [10:0] base_step;
  logic [8:0]  pending_held;            // base from a length field before the last entry
  logic [10:0] pending_step;

  // STEP DECODE
  logic       first;
  logic       follow;
  logic       valid;
  logic [3:0] left;
  logic       last;
  logic       own_type;
  logic       length_entry;
  logic       resolved_before;
  logic       stopping_before;

  assign first           = active && tag_first[2];
  assign follow          = active && tag_follow[2] && (more != 4'd0);
  assign valid           = first || follow;
  assign left            = first ? entry_rem : more - 4'd1;
  assign last            = valid && (left == 4'd0);
  assign own_type        = first && (entry_kind == 2'd2);
  assign length_entry    = entry_kind == 2'd1;
  assign resolved_before = !first && resolved;
  assign stopping_before = !first && stopping;

  // FIELD
  logic [39:0] chunk;
  logic [10:0] length_step;
  logic        own_match;

  hpe_extractor_field u_field (
    .window      (window),
    .base_low    (base_held[6:0]),
    .step_low    (base_step[6:0]),
    .off         (entry_off),
    .width       (entry_width),
    .shift       (entry_len[7:6]),
    .rval        (entry_rval),
    .chunk       (chunk),
    .length_step (length_step),
    .type_match  (own_match)
  );

  // A field is short when the byte of its last bit is not below the header
  // length. A base beyond byte 127 always gives such a field.
  logic [11:0] base;
  logic [5:0]  last_bit;                // last bit, counted from the first byte
  logic [11:0] last_byte;
  logic        short_field;

  assign base        = 12'(base_held) + 12'(base_step);
  assign last_bit    = 6'(entry_off[2:0]) + 6'(entry_width);
  assign last_byte   = base + 12'(entry_off[8:3]) + 12'(last_bit[5:3]);
  assign short_field = last_byte >= 12'(header_len);

  // FIELD ALIGNMENT
  // The chunk of a step is registered and aligned in the next cycle, where
  // it gives the field value and a fresh type value. Field bit j lies at
  // chunk bit 39 - last + j.
  logic [39:0] field_chunk;
  logic [5:0]  field_last;
  logic [4:0]  field_width;
  logic [39:0] field_shifted;
  logic [31:0] field_value;

  always_ff @(posedge clk) begin
    if (valid) begin
      field_chunk <= chunk;
      field_last  <= last_bit;
      field_width <= entry_width;
    end
  end

  assign field_shifted = field_chunk >> (6'd39 - field_last);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      field_value[j] = field_shifted[j] && (5'(j) <= field_width);
    end
  end

  // TYPE VALUE
  // A type field reaches the held type value a cycle late. The rules of the
  // step after it compare with its aligned value directly.
  logic        type_fresh;              // the previous step was a type field
  logic [15:0] type_held;
  logic [15:0] type_value;

  assign type_value = type_fresh ? field_value[15:0] : type_held;

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      type_fresh <= 1'b0;
    end else begin
      type_fresh <= own_type;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      type_held <= 16'd0;
    end else if (type_fresh) begin
      type_held <= field_value[15:0];
    end
  end

  // RULES
  logic match_held;                     // rule against the held type value
  logic match_own;                      // type entry's rule, against its own value

  assign match_held = entry_rv && !own_type && (entry_rval == type_value);
  assign match_own  = entry_rv && own_type;

  // NEXT STATE
  // The next state is fetched at max(t_last - 2, t_resolve): two entries
  // before the last if a rule matched earlier, at the matching entry if that
  // is later, and at the last entry if no rule matched.
  logic decide_held;
  logic decide_match;
  logic decide_last;

  assign decide_held  = valid && (left == 4'd2) && resolved_before;
  assign decide_match = valid && (left <= 4'd2) && !resolved_before;
  assign decide_last  = valid && (left == 4'd0) && !resolved_before;

  // FETCH REQUESTS
  // Entries of a state are fetched in order, two of them before the state's
  // first entry is seen. Entries fetched beyond the state's end are dropped
  // on arrival, since no entries of the state are left then.
  logic walker_ok;
  logic ahead_req;
  logic fetch_req;
  logic follow_req;

  assign walker_ok  = active && (step <= 5'(LAST_FETCH_STEP));
  assign ahead_req  = (|start_pipe) || (walker_ok && (|ahead_pipe));
  assign fetch_req  = walker_ok && (first ? (entry_rem >= 4'd3) : (fetch_left != 4'd0));
  assign follow_req = ahead_req || fetch_req;

  // OUTCOMES
  // The type entry's own compare settles last in the cycle, so all that
  // depends on a rule match is worked out for both of its results and
  // selected by it at the end.
  typedef struct packed {
    logic       match;
    logic       stop;
    logic       fire;
    logic       normal_end;
    logic [6:0] addr;
  } outcome_t;

  outcome_t [1:0] outcome;
  outcome_t       chosen;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic       match;
      logic       decide;
      logic [6:0] next_state;

      match      = match_held || (match_own && x == 1);
      decide     = decide_held || (match ? decide_match : decide_last);
      next_state = decide_held ? target : (match ? entry_rnext : entry_next);

      outcome[x].match      = match;
      outcome[x].stop       = decide && (next_state == STATE_END);
      outcome[x].fire       = walker_ok && decide && (next_state != STATE_END);
      outcome[x].normal_end = last && (stopping_before || outcome[x].stop);
      outcome[x].addr       = walk_start ? 7'd0
                            : outcome[x].fire ? next_state
                            : follow_req ? fetch_addr + 7'd1
                            : config_entry;
    end
  end

  // The compare selects through a ternary and not an index, so that the
  // bits on which both outcomes agree stay known while it reads window bytes
  // that were never written since reset.
  assign chosen = own_match ? outcome[1] : outcome[0];

  logic rule_match;
  logic fire;

  assign rule_match = chosen.match;
  assign fire       = chosen.fire;

  // The memory is read whenever either outcome fetches, so that the request
  // itself never waits for the compare. A read that the compare turns down
  // returns under no tag and is dropped.
  assign mem_req  = walk_start || follow_req || config_req || outcome[0].fire || outcome[1].fire;
  assign mem_we   = config_req && config_we;
  assign mem_addr = chosen.addr;

  // WALK END
  logic short_end;
  logic normal_end;
  logic ending;

  assign short_end  = valid && short_field;
  assign normal_end = chosen.normal_end;
  assign ending     = active && (short_end || normal_end || step == 5'(LAST_STEP));

  // FETCH PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_first  <= 3'd0;
      tag_follow <= 3'd0;
      ahead_pipe <= 2'd0;
    end else begin
      tag_first  <= {tag_first[1:0], walk_start || fire};
      tag_follow <= {tag_follow[1:0], follow_req};
      ahead_pipe <= {ahead_pipe[0], fire};
    end
  end

  // Fetches of one state are back to back, so the last address needs no
  // hold between them.
  always_ff @(posedge clk) begin
    fetch_addr <= mem_addr;
  end

  // WALK CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      step       <= 5'd0;
      more       <= 4'd0;
      fetch_left <= 4'd0;
      resolved   <= 1'b0;
      stopping   <= 1'b0;
      has_length <= 1'b0;
    end else if (launch) begin
      active     <= 1'b1;
      step       <= 5'd0;
      more       <= 4'd0;
      fetch_left <= 4'd0;
      resolved   <= 1'b0;
      stopping   <= 1'b0;
      has_length <= 1'b0;
    end else if (active) begin
      active <= !ending;
      step   <= step + 5'd1;
      if (valid) begin
        more <= left;
      end
      if (first) begin
        fetch_left <= (entry_rem >= 4'd3) ? entry_rem - 4'd3 : 4'd0;
      end else if (fetch_req) begin
        fetch_left <= fetch_left - 4'd1;
      end
      if (valid) begin
        resolved   <= resolved_before || rule_match;
        stopping   <= stopping_before || chosen.stop;
        has_length <= !last && (length_entry || has_length);
      end
    end
  end

  // WALK DATA
  logic [8:0]  length_held;

  assign length_held = 9'(base) + 9'(entry_len[5:0]);

  always_ff @(posedge clk) begin
    if (launch) begin
      walk_core_q <= start_core;
      base_held   <= 9'd0;
      base_step   <= 11'd0;
    end else begin
      // Until a rule of the state has matched, every entry leaves its rule
      // target, so the first match's target stays.
      if (valid && !resolved_before) begin
        target <= entry_rnext;
      end
      if (valid && length_entry && !last) begin
        pending_held <= length_held;
        pending_step <= length_step;
      end
      if (last) begin
        if (length_entry) begin
          base_held <= length_held;
          base_step <= length_step;
        end else if (has_length) begin
          base_held <= pending_held;
          base_step <= pending_step;
        end else begin
          base_held <= 9'(base) + 9'(entry_len);
          base_step <= 11'd0;
        end
      end
    end
  end

  // FIELD OUTPUT
  // Fields and walk ends leave two cycles after their step. The first stage
  // holds the chunk above and the flags below.
  logic       field_valid;
  logic [2:0] field_core;
  logic [4:0] field_dest;
  logic       end_valid;
  logic       end_short;
  logic       end_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
      end_valid   <= 1'b0;
      end_short   <= 1'b0;
      end_cut     <= 1'b0;
      fld_valid   <= 1'b0;
      walk_done   <= 1'b0;
      walk_short  <= 1'b0;
      walk_cut    <= 1'b0;
    end else begin
      field_valid <= valid && !short_field && (entry_dest != 5'd0);
      end_valid   <= ending;
      end_short   <= ending && short_end;
      end_cut     <= ending && !short_end && !normal_end;
      fld_valid   <= field_valid;
      walk_done   <= end_valid;
      walk_short  <= end_short;
      walk_cut    <= end_cut;
    end
  end

  always_ff @(posedge clk) begin
    field_core     <= walk_core_q;
    field_dest     <= entry_dest;
    fld_core       <= field_core;
    fld_dest       <= field_dest;
    fld_value      <= field_value;
    walk_done_core <= field_core;
  end

  // CONFIGURATION RESPONSE
  always_ff @(posedge clk) begin
    if (config_pipe[2] && !config_we) begin
      cfg_rdata <= config_word ? entry[63:32] : entry[31:0];
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  // ASSERTIONS
  logic busy;

  assign busy = active || walk_start || (|start_pipe) || (|tag_first) || (|tag_follow);

  // Configuration accesses come only while no header is in flight.
  a_config_idle: assert property (@(posedge clk) disable iff (rst)
    !(config_hit && busy));

  // The request sources never meet in one cycle.
  a_one_request: assert property (@(posedge clk) disable iff (rst)
    3'(walk_start) + 3'(fire) + 3'(ahead_req) + 3'(fetch_req) + 3'(config_req) <= 3'd1);

  // A walk starts at step 22 of the previous one or later, so that its
  // launch follows that walk's last step.
  a_start_spacing: assert property (@(posedge clk) disable iff (rst)
    !(walk_start && active && step < 5'(LAST_STEP - 1)));

  // Ingress never writes the window under walk, nor the length in use.
  a_window_quiet: assert property (@(posedge clk) disable iff (rst)
    !(win_we && active && window_select[win_sel][4 * win_beat]));
  a_length_quiet: assert property (@(posedge clk) disable iff (rst)
    !(rec_valid && active));

endmodule
