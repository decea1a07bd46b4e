// Edit-program fetch and execution, with the checksum terms of each SET.
module hpe_modifier_program (
  input  logic          clk,
  input  logic          rst,

  input  logic          edit_start,
  input  logic          edit_window,
  input  logic          edit_skip,

  output logic          fetch_req,
  output logic [6:0]    fetch_addr,
  output logic          fetch_branch,   // fetch_target replaces fetch_addr
  output logic [6:0]    fetch_target,
  input  logic [63:0]   fetch_rdata,

  input  logic [511:0]  results,        // RES0-RES7 of result entries 0 and 1
  input  logic [2047:0] windows,        // edit windows 0 and 1

  output logic          set_valid,
  output logic          set_window,
  output logic [2:0]    set_index,
  output logic [7:0]    set_offset,
  output logic [1:0]    set_length,
  output logic [31:0]   set_value,

  output logic          csum_valid,
  output logic          csum_window,
  output logic          csum_l4,
  output logic          csum_udp,
  output logic [7:0]    csum_offset,
  output logic [15:0]   csum_old,

  output logic          sum_valid,
  output logic          sum_window,
  output logic          sum_ip,
  output logic          sum_l4,
  output logic [18:0]   sum_value,

  output logic          finish_valid,
  output logic          finish_window,
  output logic [3:0]    finish_count,
  output logic          cut_valid,
  output logic          cut_window
);

  localparam logic [3:0] OP_SET    = 4'd1;
  localparam logic [3:0] OP_CSUM   = 4'd2;
  localparam logic [3:0] OP_BRANCH = 4'd3;
  localparam logic [3:0] OP_JUMP   = 4'd4;

  localparam logic [4:0] LAST_POSITION = 5'd23;

  // FETCH
  // Fetch j is requested in cycle 149 + j, and a taken branch executing at
  // fetch j - 3 gives its address. Fetches 1 and 2 can meet the previous
  // header's last instructions at N = 5, whose branches must not steer them.
  // The branch is decided late in the cycle, so it comes out as a separate
  // select for the last multiplexer in front of the memory address.
  logic        fetch_active;
  logic [4:0]  fetch_position;
  logic [6:0]  fetch_last;
  logic        branch_taken;
  logic [6:0]  branch_target;

  always_comb begin
    fetch_req  = 1'b0;
    fetch_addr = fetch_last + 7'd1;
    if (edit_start) begin
      fetch_req  = !edit_skip;
      fetch_addr = 7'd0;
    end else if (fetch_active) begin
      fetch_req = 1'b1;
    end
    fetch_branch = !edit_start && fetch_active && fetch_position >= 5'd3 && branch_taken;
    fetch_target = branch_target;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (edit_start) begin
      fetch_active <= !edit_skip;
    end else if (fetch_position == LAST_POSITION) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (edit_start) begin
      fetch_position <= 5'd1;
    end else if (fetch_active) begin
      fetch_position <= fetch_position + 5'd1;
    end
    if (edit_start || fetch_active) begin
      fetch_last <= fetch_branch ? fetch_target : fetch_addr;
    end
  end

  // EXECUTE START
  // Instruction 0 is in the memory's output three cycles after the start.
  logic [1:0] start_pipe;
  logic [1:0] start_window;
  logic [1:0] start_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= 2'b00;
    end else begin
      start_pipe <= {start_pipe[0], edit_start};
    end
  end

  always_ff @(posedge clk) begin
    start_window <= {start_window[0], edit_window};
    start_skip   <= {start_skip[0], edit_skip};
  end

  // EXECUTE
  logic         x_active;
  logic [4:0]   x_position;
  logic [1:0]   x_shadow;         // fetches still to discard after a taken branch
  logic [3:0]   x_count;          // SETs collected
  logic         x_window;
  logic [255:0] x_results;        // RES0-RES7 of the running program

  logic [3:0]   op;
  logic [2:0]   rs;
  logic [2:0]   rb;
  logic         be;
  logic [7:0]   imm;
  logic [1:0]   length;
  logic         uip;
  logic         ul4;
  logic         which;
  logic         udp;
  logic [4:0]   bit_index;

  logic         x_valid;
  logic         is_set;
  logic         is_csum;
  logic         is_end;
  logic         test_bit;
  logic [7:0]   base;
  logic [7:0]   offset;
  logic         x_end;
  logic         x_store;
  logic         x_declare;
  logic         x_cut;

  assign op            = fetch_rdata[63:60];
  assign rs            = fetch_rdata[59:57];
  assign rb            = fetch_rdata[56:54];
  assign be            = fetch_rdata[53];
  assign imm           = fetch_rdata[52:45];
  assign length        = fetch_rdata[44:43];
  assign uip           = fetch_rdata[42];
  assign ul4           = fetch_rdata[41];
  assign which         = fetch_rdata[40];
  assign udp           = fetch_rdata[39];
  assign bit_index     = fetch_rdata[38:34];
  assign branch_target = fetch_rdata[33:27];

  // The running program's results are copied at its start, so that the
  // branch test and the offsets select from a register and not through the
  // window multiplexer. The result entry is written in cycle 143 of its
  // header and not again before cycle 193, after the last instruction.
  always_ff @(posedge clk) begin
    if (start_pipe[1]) begin
      x_results <= start_window[1] ? results[511:256] : results[255:0];
    end
  end

  always_comb begin
    x_valid   = x_active && (x_shadow == 2'd0);
    is_set    = (op == OP_SET);
    is_csum   = (op == OP_CSUM);
    is_end    = !(is_set || is_csum || op == OP_BRANCH || op == OP_JUMP);
    test_bit  = x_results[{rs, bit_index}];

    branch_taken = x_valid && ((op == OP_JUMP) || ((op == OP_BRANCH) && test_bit));

    base   = be ? x_results[{rb, 5'd0} +: 8] : 8'd0;
    offset = imm + base;

    // A ninth SET ends the program as cut, and so does the last fetch
    // position passing without END.
    x_end     = x_valid && is_end;
    x_store   = x_valid && is_set && !x_count[3];
    x_declare = x_valid && is_csum;
    x_cut     = x_active && !x_end
                && ((x_valid && is_set && x_count[3]) || (x_position == LAST_POSITION));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_active <= 1'b0;
    end else if (start_pipe[1]) begin
      x_active <= !start_skip[1];
    end else if (x_end || x_cut) begin
      x_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pipe[1]) begin
      x_position <= 5'd0;
      x_shadow   <= 2'd0;
      x_count    <= 4'd0;
      x_window   <= start_window[1];
    end else if (x_active) begin
      x_position <= x_position + 5'd1;
      if (branch_taken) begin
        x_shadow <= 2'd2;
      end else if (x_shadow != 2'd0) begin
        x_shadow <= x_shadow - 2'd1;
      end
      if (x_store) begin
        x_count <= x_count + 4'd1;
      end
    end
  end

  // STAGE 1 REGISTERS
  logic        e1_store;
  logic        e1_declare;
  logic        e1_window;
  logic [2:0]  e1_index;
  logic [7:0]  e1_offset;
  logic [4:0]  e1_word;           // 32-bit word of the window at the offset
  logic [1:0]  e1_length;
  logic [31:0] e1_value;
  logic        e1_ip;
  logic        e1_l4;
  logic        e1_which;
  logic        e1_udp;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_store     <= 1'b0;
      e1_declare   <= 1'b0;
      finish_valid <= 1'b0;
      cut_valid    <= 1'b0;
    end else begin
      e1_store     <= x_store;
      e1_declare   <= x_declare;
      finish_valid <= x_end;
      cut_valid    <= x_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      e1_window    <= x_window;
      e1_index     <= x_count[2:0];
      e1_offset    <= offset;
      e1_word      <= offset[6:2];
      e1_length    <= length;
      e1_value     <= x_results[{rs, 5'd0} +: 32];
      e1_ip        <= uip;
      e1_l4        <= ul4;
      e1_which     <= which;
      e1_udp       <= udp;
    end
    if (x_active) begin
      finish_window <= x_window;
      finish_count  <= x_count;
      cut_window    <= x_window;
    end
  end

  assign set_valid  = e1_store;
  assign set_window = e1_window;
  assign set_index  = e1_index;
  assign set_offset = e1_offset;
  assign set_length = e1_length;
  assign set_value  = e1_value;

  // ORIGINAL AND NEW WORDS
  // Eight window bytes from the offset's 32-bit word hold every byte that a
  // SET of four bytes or a checksum field can touch.
  logic [1055:0]  window;
  logic [7:0][7:0] old_bytes;
  logic [7:0][7:0] new_bytes;
  logic [7:0]      covered;
  logic [3:0]      touched;
  logic [7:0][15:0] terms;
  logic [15:0]     field;

  always_comb begin
    logic [2:0] relative;
    logic [1:0] source;

    window    = {32'd0, e1_window ? windows[2047:1024] : windows[1023:0]};
    old_bytes = window[{1'b0, e1_word, 5'd0} +: 64];

    for (int p = 0; p < 8; p++) begin
      relative = 3'(p) - {1'b0, e1_offset[1:0]};
      source   = e1_length - relative[1:0];
      covered[p] = !e1_offset[7] && (3'(p) >= {1'b0, e1_offset[1:0]})
                 && (relative <= {1'b0, e1_length})
                 && (p < 4 || e1_word != 5'd31);
      new_bytes[p] = covered[p] ? e1_value[{source, 3'd0} +: 8] : old_bytes[p];
    end

    // Terms of RFC 1624 eqn. 3 for every word the SET touches
    for (int k = 0; k < 4; k++) begin
      touched[k]     = covered[2*k] || covered[2*k+1];
      terms[2*k]     = touched[k] ? ~{old_bytes[2*k], old_bytes[2*k+1]} : 16'd0;
      terms[2*k+1]   = touched[k] ? {new_bytes[2*k], new_bytes[2*k+1]} : 16'd0;
    end

    field = {old_bytes[e1_offset[1:0]], old_bytes[3'(e1_offset[1:0]) + 3'd1]};
  end

  // STAGE 2 REGISTERS
  logic             e2_sum;
  logic             e2_window;
  logic             e2_ip;
  logic             e2_l4;
  logic [7:0][15:0] e2_terms;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_sum     <= 1'b0;
      csum_valid <= 1'b0;
    end else begin
      e2_sum     <= e1_store && (e1_ip || e1_l4);
      csum_valid <= e1_declare;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_store) begin
      e2_window <= e1_window;
      e2_ip     <= e1_ip;
      e2_l4     <= e1_l4;
      e2_terms  <= terms;
    end
    if (e1_declare) begin
      csum_window <= e1_window;
      csum_l4     <= e1_which;
      csum_udp    <= e1_udp;
      csum_offset <= e1_offset;
      csum_old    <= field;
    end
  end

  // SUM OF TERMS
  logic [18:0] term_sum;

  always_comb begin
    term_sum = '0;
    for (int t = 0; t < 8; t++) begin
      term_sum = term_sum + 19'(e2_terms[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= e2_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_sum) begin
      sum_window <= e2_window;
      sum_ip     <= e2_ip;
      sum_l4     <= e2_l4;
      sum_value  <= term_sum;
    end
  end

endmodule
