// Field datapath of one extraction step: byte select, length step and type compare.
module hpe_extractor_field (
  input  logic [1023:0] window,
  input  logic [6:0]    base_low,       // low bits of the held base part
  input  logic [6:0]    step_low,       // low bits of the length step part
  input  logic [8:0]    off,
  input  logic [4:0]    width,
  input  logic [1:0]    shift,
  input  logic [15:0]   rval,
  output logic [39:0]   chunk,          // first byte in bits 39:32
  output logic [10:0]   length_step,    // value[7:0] << shift
  output logic          type_match      // value[15:0] == rval
);

  // BYTE SELECT
  // The five bytes from the field's first byte cover every field position,
  // since the offset within the byte plus the width is at most 38.
  logic [127:0] first_byte;

  hpe_extractor_decode u_decode (
    .a   (base_low),
    .b   (step_low),
    .c   ({1'b0, off[8:3]}),
    .hit (first_byte)
  );

  logic [1055:0] padded;

  assign padded = {32'd0, window};

  for (genvar m = 0; m < 5; m++) begin : g_chunk_byte
    for (genvar b = 0; b < 8; b++) begin : g_chunk_bit
      logic [127:0] column;

      always_comb begin
        for (int i = 0; i < 128; i++) begin
          column[i] = padded[8*(i+m) + b];
        end
      end

      assign chunk[32 - 8*m + b] = |(first_byte & column);
    end
  end

  // ALIGNMENT SELECTS
  // Field bit j lies at chunk bit 39 - last + j. The selects below depend
  // on the entry alone, so they settle while the byte select is still busy.
  // The full value is aligned a cycle later from the registered chunk.
  logic [5:0]  last;                    // field's last bit, counted from the first byte
  logic [38:0] last_at;

  assign last = 6'(off[2:0]) + 6'(width);

  always_comb begin
    for (int d = 0; d < 39; d++) begin
      last_at[d] = (last == 6'(d));
    end
  end

  logic [10:0][39:0] step_pick;
  logic [39:0]       want_one;
  logic [39:0]       want_zero;
  logic              high_clear;

  always_comb begin
    step_pick = '0;
    for (int k = 0; k < 11; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (k - s >= 0 && k - s < 8) begin
          for (int d = k - s; d < 39; d++) begin
            step_pick[k][39 - d + k - s] = step_pick[k][39 - d + k - s]
                || (last_at[d] && shift == 2'(s) && (5'(k - s) <= width));
          end
        end
      end
    end
  end

  always_comb begin
    want_one   = '0;
    want_zero  = '0;
    high_clear = 1'b1;
    for (int j = 0; j < 16; j++) begin
      for (int d = j; d < 39; d++) begin
        want_one[39 - d + j]  = want_one[39 - d + j]  || (last_at[d] && (5'(j) <= width) && rval[j]);
        want_zero[39 - d + j] = want_zero[39 - d + j] || (last_at[d] && (5'(j) <= width) && !rval[j]);
      end
      if (5'(j) > width && rval[j]) begin
        high_clear = 1'b0;
      end
    end
  end

  // LENGTH STEP AND TYPE COMPARE
  always_comb begin
    for (int k = 0; k < 11; k++) begin
      length_step[k] = |(step_pick[k] & chunk);
    end
  end

  assign type_match = high_clear && !(|((chunk & want_zero) | (~chunk & want_one)));

endmodule
