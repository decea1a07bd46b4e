// Core side of the flow-table crossbar: response registers fed by one-hot selects over the banks.
module hpe_flow_table_xbar #(
  parameter int NUM_CORES = 4,
  parameter int BANKS     = 8
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic [NUM_CORES-1:0]           req_valid,
  input  logic [NUM_CORES*8-1:0]         req_pkt,
  input  logic [NUM_CORES*128-1:0]       wdata,
  input  logic [NUM_CORES-1:0]           own_any,

  input  logic [BANKS*NUM_CORES-1:0]     bank_data_target,
  input  logic [BANKS*128-1:0]           bank_data,
  input  logic [BANKS-1:0]               bank_data_pass,
  input  logic [BANKS*NUM_CORES-1:0]     bank_data_source,
  input  logic [BANKS*NUM_CORES-1:0]     bank_status_target,
  input  logic [BANKS-1:0]               bank_status_err,

  output logic [NUM_CORES-1:0]           rsp_valid,
  output logic [NUM_CORES*8-1:0]         rsp_pkt,
  output logic [NUM_CORES*128-1:0]       rsp_data,
  output logic [NUM_CORES-1:0]           rsp_err,
  output logic [NUM_CORES-1:0]           rsp_lock
);

  localparam int NC = NUM_CORES;

  // PACKET OF THE OUTSTANDING REQUEST
  logic [NC-1:0][7:0] pending_pkt;
  logic [NC-1:0]      hold_any;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      if (req_valid[c]) begin
        pending_pkt[c] <= req_pkt[c*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_any <= '0;
    end else begin
      hold_any <= own_any;
    end
  end

  // SELECT AND REGISTER
  logic [NC-1:0][BANKS-1:0] data_sel;
  logic [NC-1:0][BANKS-1:0] status_sel;
  logic [NC-1:0][NC-1:0]    pass_sel;       // pass_sel[c][s]: core c gets core s's write data
  logic [NC-1:0]            any;
  logic [NC-1:0][127:0]     data;
  logic [NC-1:0]            err;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      data[c]     = '0;
      pass_sel[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        data_sel[c][b]   = bank_data_target[b*NC + c];
        status_sel[c][b] = bank_status_target[b*NC + c];
        if (bank_data_pass[b]) begin
          pass_sel[c] = pass_sel[c] | (bank_data_source[b*NC +: NC] & {NC{data_sel[c][b]}});
        end else begin
          data[c] = data[c] | (bank_data[b*128 +: 128] & {128{data_sel[c][b]}});
        end
      end
      for (int s = 0; s < NC; s++) begin
        data[c] = data[c] | (wdata[s*128 +: 128] & {128{pass_sel[c][s]}});
      end
      any[c] = |data_sel[c] || |status_sel[c];
      err[c] = |(status_sel[c] & bank_status_err);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= any;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NC; c++) begin
      rsp_data[c*128 +: 128] <= data[c];
      rsp_pkt[c*8 +: 8]      <= any[c] ? pending_pkt[c] : 8'd0;
      rsp_err[c]             <= err[c];
      rsp_lock[c]            <= any[c] && hold_any[c];
    end
  end

  // ASSERTIONS
  for (genvar c = 0; c < NC; c++) begin : g_assert
    a_one_response: assert property (@(posedge clk) disable iff (rst)
      $onehot0({data_sel[c], status_sel[c]}))
      else $error("core %0d: two responses in one cycle", c);
  end

endmodule
