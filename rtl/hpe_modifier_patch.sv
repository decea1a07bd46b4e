// Collected SETs and checksum state of one edit window, applied after END.
module hpe_modifier_patch (
  input  logic         clk,
  input  logic         rst,

  input  logic         clear,

  input  logic         set_valid,
  input  logic [2:0]   set_index,
  input  logic [7:0]   set_offset,
  input  logic [1:0]   set_length,
  input  logic [31:0]  set_value,

  input  logic         csum_valid,
  input  logic         csum_l4,
  input  logic         csum_udp,
  input  logic [7:0]   csum_offset,
  input  logic [15:0]  csum_old,

  input  logic         sum_valid,
  input  logic         sum_ip,
  input  logic         sum_l4,
  input  logic [18:0]  sum_value,

  input  logic         finish_valid,
  input  logic [3:0]   finish_count,
  input  logic         cut_valid,

  output logic         edit_cut,

  output logic         patch_valid,
  output logic [6:0]   patch_offset,
  output logic [1:0]   patch_length,
  output logic [31:0]  patch_data,     // byte q goes to window bytes i with i mod 4 = q
  output logic [3:0]   patch_beats
);

  // SET SLOTS
  logic [7:0][7:0]  slot_offset;
  logic [7:0][1:0]  slot_length;
  logic [7:0][31:0] slot_value;

  always_ff @(posedge clk) begin
    if (set_valid) begin
      slot_offset[set_index] <= set_offset;
      slot_length[set_index] <= set_length;
      slot_value[set_index]  <= set_value;
    end
  end

  // CHECKSUM STATE
  logic [21:0] ip_sum;
  logic [21:0] l4_sum;
  logic        ip_declared;
  logic        l4_declared;
  logic        l4_udp;
  logic [7:0]  ip_offset;
  logic [7:0]  l4_offset;
  logic [15:0] ip_old;
  logic [15:0] l4_old;

  always_ff @(posedge clk) begin
    if (clear) begin
      ip_sum      <= '0;
      l4_sum      <= '0;
      ip_declared <= 1'b0;
      l4_declared <= 1'b0;
      edit_cut    <= 1'b0;
    end else begin
      if (sum_valid && sum_ip) begin
        ip_sum <= ip_sum + 22'(sum_value);
      end
      if (sum_valid && sum_l4) begin
        l4_sum <= l4_sum + 22'(sum_value);
      end
      if (csum_valid && !csum_l4) begin
        ip_declared <= 1'b1;
      end
      if (csum_valid && csum_l4) begin
        l4_declared <= 1'b1;
      end
      if (cut_valid) begin
        edit_cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (csum_valid && !csum_l4) begin
      ip_offset <= csum_offset;
      ip_old    <= csum_old;
    end
    if (csum_valid && csum_l4) begin
      l4_offset <= csum_offset;
      l4_old    <= csum_old;
      l4_udp    <= csum_udp;
    end
  end

  // APPLY SEQUENCE
  // Steps 1 to 8 write the SET slots, 9 the IPv4 and 10 the L4 checksum. The
  // last SET's terms are in the sums from step 2, ahead of the fold at step 7.
  logic [3:0] step;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
    end else if (finish_valid) begin
      step <= 4'd1;
    end else if (step == 4'd10) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      count <= finish_count;
    end
  end

  // CHECKSUM RESULT
  logic        total_l4;
  logic [21:0] total;
  logic [16:0] folded;
  logic [15:0] result;
  logic [15:0] csum_value;
  logic        csum_write;

  always_ff @(posedge clk) begin
    total_l4 <= (step == 4'd7);
    if (step == 4'd7 || step == 4'd8) begin
      total <= {6'd0, ~(total_l4 ? l4_old : ip_old)} + (total_l4 ? l4_sum : ip_sum);
    end
  end

  // With a carry out of the fold the low half is below 64, so the end-around
  // carry only needs a 6-bit increment and never carries again.
  always_comb begin
    folded = 17'(total[15:0]) + 17'(total[21:16]);
    result = ~(folded[16] ? {10'd0, folded[5:0] + 6'd1} : folded[15:0]);
  end

  always_ff @(posedge clk) begin
    if (step == 4'd8 || step == 4'd9) begin
      csum_value <= result;
    end
    if (step == 4'd8) begin
      csum_write <= ip_declared;
    end else if (step == 4'd9) begin
      // UDP without a checksum stays so.
      csum_write <= l4_declared && !(l4_udp && l4_old == 16'd0);
    end
  end

  // PATCH SELECT
  logic        select_valid;
  logic [7:0]  select_offset;
  logic [1:0]  select_length;
  logic [31:0] select_value;
  logic [2:0]  slot;
  logic [7:0]  last_byte;
  logic [31:0] rotated;
  logic [3:0]  beats;

  always_comb begin
    slot          = 3'(step - 4'd1);
    select_valid  = 1'b0;
    select_offset = slot_offset[slot];
    select_length = slot_length[slot];
    select_value  = slot_value[slot];
    if (step >= 4'd1 && step <= 4'd8) begin
      select_valid = ({1'b0, slot} < count);
    end else if (step == 4'd9) begin
      select_valid  = csum_write;
      select_offset = ip_offset;
      select_length = 2'd1;
      select_value  = {16'd0, csum_value};
    end else if (step == 4'd10) begin
      // A computed zero goes out as ones on UDP.
      select_valid  = csum_write;
      select_offset = l4_offset;
      select_length = 2'd1;
      select_value  = {16'd0, (l4_udp && csum_value == 16'd0) ? 16'hFFFF : csum_value};
    end

    // Value byte for window bytes at each position modulo 4
    for (int q = 0; q < 4; q++) begin
      logic [1:0] source;
      source = select_length - (2'(q) - select_offset[1:0]);
      rotated[8*q +: 8] = select_value[{source, 3'd0} +: 8];
    end

    // Bytes at 128 and beyond are not written.
    last_byte = select_offset + 8'(select_length);
    for (int b = 0; b < 4; b++) begin
      beats[b] = select_valid && !select_offset[7]
                 && ((select_offset[6:5] == 2'(b)) || (!last_byte[7] && last_byte[6:5] == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_valid <= 1'b0;
      patch_beats <= 4'd0;
    end else begin
      patch_valid <= select_valid && !select_offset[7];
      patch_beats <= beats;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      patch_offset <= select_offset[6:0];
      patch_length <= select_length;
      patch_data   <= rotated;
    end
  end

endmodule
