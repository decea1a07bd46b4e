// Configuration registers and memory access for the ring bridge.
module hpe_config
  import hpe_pkg::*;
#(
  parameter int NUM_CORES = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         bus_valid,
  input  logic         bus_we,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic         bus_err,
  output logic [31:0]  bus_rdata,

  input  logic         engine_rst,
  output logic         run,
  input  logic         drained,
  input  logic         hdr_in,
  input  logic         hdr_out,

  output logic         cfg_valid,
  output logic         cfg_we,
  output logic [15:0]  cfg_addr,
  output logic [127:0] cfg_wdata,
  input  logic         cfg_rvalid,
  input  logic [31:0]  cfg_rdata
);

  localparam logic [7:0] VERSION = 8'h01;

  logic bus_rst;

  // An engine reset also ends an access, so that no unit answers one after
  // its own reset.
  assign bus_rst = rst || engine_rst;

  // ADDRESS DECODE
  logic       dec_reg;
  logic       dec_wide;       // 64-bit entries, high word at addr[2] = 1
  logic       dec_flow;       // 128-bit entries, high word at addr[3:2] = 3
  logic       dec_core;
  logic       dec_mem;

  always_comb begin
    dec_reg  = bus_addr[15:5] == '0 && bus_addr[4:2] <= 3'd4;
    dec_wide = bus_addr[15:10] == CFG_PARSE[15:10] || bus_addr[15:10] == CFG_EDIT[15:10];
    dec_flow = bus_addr[15];
    dec_core = bus_addr[15:14] == CFG_CORE[15:14] && int'(bus_addr[13:11]) < NUM_CORES;
    dec_mem  = dec_wide || dec_flow || dec_core;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ACT,
    WAIT
  } state_t;

  state_t      state;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_reg;
  logic        cmd_wide;
  logic        cmd_flow;
  logic        cmd_mem;
  logic [95:0] stage;         // low words of a wide entry
  logic        stopped;
  logic        last_word;
  logic [1:0]  word;

  always_ff @(posedge clk) begin
    if (bus_valid && state == IDLE) begin
      cmd_we    <= bus_we;
      cmd_addr  <= bus_addr;
      cmd_wdata <= bus_wdata;
      cmd_reg   <= dec_reg;
      cmd_wide  <= dec_wide;
      cmd_flow  <= dec_flow;
      cmd_mem   <= dec_mem;
    end
  end

  assign stopped   = !run && drained;
  assign word      = cmd_flow ? cmd_addr[3:2] : {1'b0, cmd_addr[2]};
  assign last_word = cmd_flow ? word == 2'd3 : (cmd_wide ? word == 2'd1 : 1'b1);

  // Register read data
  logic [31:0] reg_rdata;
  logic [31:0] hdr_in_count;
  logic [31:0] hdr_out_count;

  always_comb begin
    case (cmd_addr[4:2])
      3'd0:    reg_rdata = {31'd0, run};
      3'd1:    reg_rdata = {30'd0, run, drained};
      3'd2:    reg_rdata = {16'd0, VERSION, 8'(NUM_CORES)};
      3'd3:    reg_rdata = hdr_in_count;
      default: reg_rdata = hdr_out_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (bus_rst) begin
      state     <= IDLE;
      bus_done  <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      bus_done  <= 1'b0;
      cfg_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_valid) begin
            state <= ACT;
          end
        end
        ACT: begin
          if (cmd_mem && stopped && !(cmd_we && !last_word)) begin
            cfg_valid <= 1'b1;
            state     <= WAIT;
          end else begin
            bus_done <= 1'b1;
            state    <= IDLE;
          end
        end
        WAIT: begin
          if (cfg_rvalid) begin
            bus_done <= 1'b1;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACT) begin
      bus_err   <= !(cmd_reg || (cmd_mem && stopped));
      bus_rdata <= (cmd_reg && !cmd_we) ? reg_rdata : 32'd0;
      cfg_we    <= cmd_we;
      cfg_addr  <= cmd_addr;
      cfg_wdata <= cmd_flow ? {cmd_wdata, stage}
                            : (cmd_wide ? {64'd0, cmd_wdata, stage[31:0]} : {96'd0, cmd_wdata});
      // Each word goes to a fixed slice. A variable part-select as the target
      // becomes a negative-offset select in the gate-level reading, which the
      // simulator gets wrong.
      for (int w = 0; w < 3; w++) begin
        if (cmd_mem && stopped && cmd_we && !last_word && word == 2'(w)) begin
          stage[32*w +: 32] <= cmd_wdata;
        end
      end
    end else if (state == WAIT) begin
      bus_err   <= 1'b0;
      bus_rdata <= cmd_we ? 32'd0 : cfg_rdata;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (engine_rst) begin
      run           <= 1'b0;
      hdr_in_count  <= 32'd0;
      hdr_out_count <= 32'd0;
    end else begin
      if (!bus_rst && state == ACT && cmd_reg && cmd_we && cmd_addr[4:2] == CFG_CTRL[4:2]) begin
        run <= cmd_wdata[0];
      end
      if (hdr_in) begin
        hdr_in_count <= hdr_in_count + 32'd1;
      end
      if (hdr_out) begin
        hdr_out_count <= hdr_out_count + 32'd1;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!bus_rst) begin
      assert (!(bus_valid && state != IDLE))
        else $error("bus access while one is in progress");
      assert (!(cfg_rvalid && state != WAIT))
        else $error("memory answer without an access");
    end
  end

endmodule
