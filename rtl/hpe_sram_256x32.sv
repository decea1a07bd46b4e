// Single-port 256 x 32 memory with registered inputs and outputs.
module hpe_sram_256x32 (
  input  logic           clk,
  input  logic           req,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata
);

  logic           req_q;
  logic           we_q;
  logic [7:0]     addr_q;
  logic [31:0]    wdata_q;
  logic           read_q;       // macro output valid
  logic [31:0]    macro_rdata;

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
  fakeram7_256x32 u_macro (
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
