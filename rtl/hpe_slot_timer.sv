// Frame counter, slot grid and per-header event schedule.
module hpe_slot_timer
  import hpe_pkg::*;
#(
  parameter int NUM_CORES = 4
) (
  input  logic       clk,
  input  logic       rst,

  output logic       slot_start_next,

  input  logic       hdr_start,
  input  logic [7:0] hdr_pkt,
  input  logic [2:0] hdr_core,

  output logic       ev_walk,
  output logic [7:0] ev_walk_pkt,
  output logic [2:0] ev_walk_core,
  output logic       ev_take,
  output logic [7:0] ev_take_pkt,
  output logic [2:0] ev_take_core,
  output logic       ev_run,
  output logic [2:0] ev_run_core,
  output logic       ev_deadline,
  output logic [2:0] ev_deadline_core,
  output logic       ev_db_read,
  output logic [7:0] ev_db_read_pkt,
  output logic       ev_edit,
  output logic [7:0] ev_edit_pkt,
  output logic       ev_out,
  output logic [7:0] ev_out_pkt,

  output logic       drained
);

  localparam int ENTRIES    = 8;
  localparam int LAST_CYCLE = LATENCY + 4;   // one cycle after the last output beat

  // First cycle of every slot in the frame, the longer slots first.
  function automatic logic [127:0] slot_starts(int slots);
    logic [127:0] starts;
    int           position;
    starts   = '0;
    position = 0;
    for (int s = 0; s < slots; s++) begin
      starts[position] = 1'b1;
      position += 128 / slots + ((s < 128 % slots) ? 1 : 0);
    end
    return starts;
  endfunction

  localparam logic [127:0] SLOT_STARTS = slot_starts(NUM_CORES);

  // FRAME COUNTER
  logic [6:0] frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame           <= 7'd0;
      slot_start_next <= SLOT_STARTS[1];
    end else begin
      frame           <= frame + 7'd1;
      slot_start_next <= SLOT_STARTS[7'(frame + 7'd2)];
    end
  end

  // HEADERS IN FLIGHT
  logic [ENTRIES-1:0] valid;
  logic [7:0]         age  [ENTRIES];
  logic [7:0]         pkt  [ENTRIES];
  logic [2:0]         core [ENTRIES];

  // The age of an entry equals the header's offset from cycle 2 on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (hdr_start && hdr_pkt[2:0] == 3'(i)) begin
        valid[i] <= 1'b1;
      end else if (age[i] == 8'(LAST_CYCLE)) begin
        valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (hdr_start && hdr_pkt[2:0] == 3'(i)) begin
        age[i]  <= 8'(OFF_HDR_START + 1);
        pkt[i]  <= hdr_pkt;
        core[i] <= hdr_core;
      end else if (valid[i]) begin
        age[i] <= age[i] + 8'd1;
      end
    end
  end

  assign drained = !(|valid) && !hdr_start;

  // EVENTS
  // Each event is registered, so the entry matches one cycle ahead.
  logic [ENTRIES-1:0] at_walk;
  logic [ENTRIES-1:0] at_take;
  logic [ENTRIES-1:0] at_run;
  logic [ENTRIES-1:0] at_deadline;
  logic [ENTRIES-1:0] at_db_read;
  logic [ENTRIES-1:0] at_edit;
  logic [ENTRIES-1:0] at_out;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      at_walk[i]     = valid[i] && age[i] == 8'(OFF_WALK - 1);
      at_take[i]     = valid[i] && age[i] == 8'(OFF_TAKE - 1);
      at_run[i]      = valid[i] && age[i] == 8'(OFF_RUN - 1);
      at_deadline[i] = valid[i] && age[i] == 8'(OFF_DEADLINE - 1);
      at_db_read[i]  = valid[i] && age[i] == 8'(OFF_DB_READ - 1);
      at_edit[i]     = valid[i] && age[i] == 8'(OFF_EDIT - 1);
      at_out[i]      = valid[i] && age[i] == 8'(OFF_OUT - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_walk     <= 1'b0;
      ev_take     <= 1'b0;
      ev_run      <= 1'b0;
      ev_deadline <= 1'b0;
      ev_db_read  <= 1'b0;
      ev_edit     <= 1'b0;
      ev_out      <= 1'b0;
    end else begin
      ev_walk     <= |at_walk;
      ev_take     <= |at_take;
      ev_run      <= |at_run;
      ev_deadline <= |at_deadline;
      ev_db_read  <= |at_db_read;
      ev_edit     <= |at_edit;
      ev_out      <= |at_out;
    end
  end

  // At most one entry matches each event, so the selects are ORs.
  always_ff @(posedge clk) begin
    logic [7:0] walk_pkt;
    logic [2:0] walk_core;
    logic [7:0] take_pkt;
    logic [2:0] take_core;
    logic [2:0] run_core;
    logic [2:0] deadline_core;
    logic [7:0] db_read_pkt;
    logic [7:0] edit_pkt;
    logic [7:0] out_pkt;
    walk_pkt      = '0;
    walk_core     = '0;
    take_pkt      = '0;
    take_core     = '0;
    run_core      = '0;
    deadline_core = '0;
    db_read_pkt   = '0;
    edit_pkt      = '0;
    out_pkt       = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      walk_pkt      |= at_walk[i]     ? pkt[i]  : 8'd0;
      walk_core     |= at_walk[i]     ? core[i] : 3'd0;
      take_pkt      |= at_take[i]     ? pkt[i]  : 8'd0;
      take_core     |= at_take[i]     ? core[i] : 3'd0;
      run_core      |= at_run[i]      ? core[i] : 3'd0;
      deadline_core |= at_deadline[i] ? core[i] : 3'd0;
      db_read_pkt   |= at_db_read[i]  ? pkt[i]  : 8'd0;
      edit_pkt      |= at_edit[i]     ? pkt[i]  : 8'd0;
      out_pkt       |= at_out[i]      ? pkt[i]  : 8'd0;
    end
    ev_walk_pkt      <= walk_pkt;
    ev_walk_core     <= walk_core;
    ev_take_pkt      <= take_pkt;
    ev_take_core     <= take_core;
    ev_run_core      <= run_core;
    ev_deadline_core <= deadline_core;
    ev_db_read_pkt   <= db_read_pkt;
    ev_edit_pkt      <= edit_pkt;
    ev_out_pkt       <= out_pkt;
  end

  // ASSERTIONS
  function automatic logic single(logic [ENTRIES-1:0] match);
    return (match & (match - 1'b1)) == '0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hdr_start && valid[hdr_pkt[2:0]]))
        else $error("header started on an entry still in flight");
      assert (single(at_walk) && single(at_take) && single(at_run) && single(at_deadline)
              && single(at_db_read) && single(at_edit) && single(at_out))
        else $error("two headers reach one event in the same cycle");
    end
  end

endmodule
