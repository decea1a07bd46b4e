// One 1024-bit edit window, loaded by beats and patched by bytes.
module hpe_modifier_window (
  input  logic          clk,
  input  logic          scan_en,

  input  logic          load_valid,
  input  logic [1:0]    load_beat,
  input  logic [255:0]  load_data,

  input  logic          patch_valid,
  input  logic [6:0]    patch_offset,
  input  logic [1:0]    patch_length,
  input  logic [31:0]   patch_data,
  input  logic [3:0]    patch_beats,

  output logic [1023:0] window
);

  // PATCH BYTE ENABLES
  logic [127:0] start;
  logic [127:0] mask;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      start[i] = patch_valid && (patch_offset == 7'(i));
    end
    for (int i = 0; i < 128; i++) begin
      mask[i] = start[i];
      if (i >= 1) mask[i] = mask[i] || (start[i-1] && patch_length >= 2'd1);
      if (i >= 2) mask[i] = mask[i] || (start[i-2] && patch_length >= 2'd2);
      if (i >= 3) mask[i] = mask[i] || (start[i-3] && patch_length == 2'd3);
    end
  end

  // BEAT ROWS
  // Each beat row has its own clock gate, opened by a load of that beat or
  // by a patch that reaches into it.
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic       load;
    logic       gclk;
    logic [255:0] row;

    assign load = load_valid && (load_beat == 2'(b));

    hpe_clock_gate u_gate (
      .clk     (clk),
      .en      (load || patch_beats[b]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 32; i++) begin
        if (load) begin
          row[8*i +: 8] <= load_data[8*i +: 8];
        end else if (mask[32*b + i]) begin
          row[8*i +: 8] <= patch_data[8*(i%4) +: 8];
        end
      end
    end

    assign window[256*b +: 256] = row;
  end

endmodule
