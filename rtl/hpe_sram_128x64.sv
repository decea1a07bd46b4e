// Single-port 128 x 64 memory with registered inputs and outputs.
module hpe_sram_128x64 (
  input  logic           clk,
  input  logic           req,
  input  logic           we,
  input  logic [6:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic           req_q;
  logic           we_q;
  logic [6:0]     addr_q;
  logic [63:0]    wdata_q;
  logic           read_q;       // macro output valid
  logic [63:0]    macro_rdata;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    req_q  <= req;
    read_q <= req_q && !we_q;
  end

  always_ff @(posedge clk) begin
    if (req) begin
      we_q   <= we;
      addr_q <= addr;
    end
    if (req && we) begin
      wdata_q <= wdata;
    end
  end

  // MACRO
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
