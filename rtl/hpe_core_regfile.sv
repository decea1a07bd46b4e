// Register file x1 to x31 with a pipeline write port and a field write port.
module hpe_core_regfile (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        pipe_we,
  input  logic [4:0]  pipe_waddr,
  input  logic [31:0] pipe_wdata,

  input  logic        field_we,
  input  logic [4:0]  field_waddr,
  input  logic [31:0] field_wdata,

  input  logic [4:0]  raddr1,
  input  logic [4:0]  raddr2,
  output logic [31:0] rdata1,
  output logic [31:0] rdata2
);

  logic [31:0] word [32];

  assign word[0] = 32'd0;

  // Each register has its own clock gate, so the write data needs no hold mux.
  for (genvar i = 1; i < 32; i++) begin : g_reg
    logic        pipe_hit;
    logic        field_hit;
    logic        gclk;
    logic [31:0] value;

    assign pipe_hit  = pipe_we && (pipe_waddr == 5'(i));
    assign field_hit = field_we && (field_waddr == 5'(i));

    hpe_clock_gate u_gate (
      .clk     (clk),
      .en      (pipe_hit || field_hit),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= field_hit ? field_wdata : pipe_wdata;
    end

    assign word[i] = value;
  end

  assign rdata1 = word[raddr1];
  assign rdata2 = word[raddr2];

endmodule
