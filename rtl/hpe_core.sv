// RV32I packet core with a seven-stage pipeline, field write port and MMIO.
module hpe_core
  import hpe_pkg::*;
#(
  parameter int CORE_ID   = 0,
  parameter int NUM_CORES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fld_valid,
  input  logic [4:0]   fld_dest,
  input  logic [31:0]  fld_value,
  input  logic         walk_done,
  input  logic         walk_short,
  input  logic         walk_cut,

  input  logic         rec_valid,
  input  logic [7:0]   rec_pkt,
  input  logic [7:0]   rec_len,
  input  logic [2:0]   rec_beats,
  input  logic         rec_trunc,
  input  logic         rec_long,
  input  logic [63:0]  rec_meta,

  input  logic         take,
  input  logic         start,
  input  logic         deadline,

  output logic         res_valid,
  output logic [7:0]   res_pkt,
  output logic [2:0]   res_beats,
  output logic [7:0]   res_len,
  output logic [5:0]   res_flags,
  output logic [255:0] res_data,
  output logic [55:0]  res_ometa,

  output logic         ft_req_valid,
  output logic [2:0]   ft_req_op,
  output logic [10:0]  ft_req_index,
  output logic [127:0] ft_req_wdata,
  output logic [7:0]   ft_req_pkt,
  input  logic         ft_rsp_valid,
  input  logic [7:0]   ft_rsp_pkt,
  input  logic [127:0] ft_rsp_data,
  input  logic         ft_rsp_err,
  input  logic         ft_rsp_lock,
  output logic         ft_release,
  output logic [7:0]   ft_release_pkt,

  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  // Forwarding sources of the execute stage, one-hot
  localparam int FWD_REG  = 0;   // decode-stage register read
  localparam int FWD_M1   = 1;   // result in M1
  localparam int FWD_M2   = 2;   // result in M2
  localparam int FWD_W    = 3;   // ALU or MMIO result in W
  localparam int FWD_LOAD = 4;   // data-memory word in W

  // SIGNALS ACROSS STAGES
  logic        running;
  logic        stop;             // ECALL or fault in X, or the deadline
  logic        stop_x;
  logic        redirect_x;
  logic [7:0]  target_x_final;
  logic        redirect_d;
  logic [7:0]  target_jal;
  logic        stall_d;

  logic        valid_x;
  logic        valid_m1;
  logic        valid_m2;
  logic        valid_w;

  logic [31:0] imem_rdata;
  logic [31:0] dmem_rdata;

  // PIPELINE CLOCK
  logic pipe_clk;

  hpe_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (rst || start || running || valid_m1 || valid_m2 || valid_w),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // FETCH
  logic        fetch_req;        // a request that enters F1
  logic [7:0]  fetch_addr;
  logic [7:0]  fetch_pc;         // last address requested, the PC of F1
  logic [7:0]  early_addr;
  logic        valid_f1;
  logic        valid_f2;
  logic [7:0]  pc_f2;
  logic        arrive;           // an instruction is in imem_rdata
  logic [7:0]  pc_arrive;
  logic        flush;

  // The memory reads every cycle while the core runs, so the late redirect only
  // steers the address. A stall repeats the last address, and a request that a
  // stall or a stopping instruction holds back never enters F1.
  assign fetch_req = start || (running && (redirect_x || !stall_d));

  always_comb begin
    if (start) begin
      early_addr = 8'd0;
    end else if (redirect_d) begin
      early_addr = target_jal;
    end else if (stall_d) begin
      early_addr = fetch_pc;
    end else begin
      early_addr = fetch_pc + 8'd1;
    end
  end

  assign fetch_addr = redirect_x ? target_x_final : early_addr;

  assign flush = redirect_x || redirect_d || stop;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_f1 <= 1'b0;
      valid_f2 <= 1'b0;
      arrive   <= 1'b0;
    end else begin
      valid_f1 <= fetch_req && !stop;
      valid_f2 <= valid_f1 && !flush;
      arrive   <= valid_f2 && !flush;
    end
  end

  always_ff @(posedge pipe_clk) begin
    fetch_pc  <= fetch_addr;
    pc_f2     <= fetch_pc;
    pc_arrive <= pc_f2;
  end

  // INSTRUCTION QUEUE
  // Up to two requests are in flight when decode stalls, so arrivals wait here.
  // Requests stop while decode stalls, which bounds the queue at three entries.
  logic [2:0][31:0] queue_instr;
  logic [2:0][7:0]  queue_pc;
  logic [1:0]       queue_count;
  logic             queue_empty;
  logic             head_valid;
  logic [31:0]      head_instr;
  logic [7:0]       head_pc;
  logic             advance_d;   // head leaves decode unless flushed
  logic             push;
  logic             pop;
  logic [1:0]       push_slot;

  assign head_valid  = !queue_empty || arrive;
  assign head_instr  = queue_empty ? imem_rdata : queue_instr[0];
  assign head_pc     = queue_empty ? pc_arrive : queue_pc[0];
  assign advance_d   = head_valid && !stall_d;
  assign pop         = advance_d && !queue_empty;
  assign push        = arrive && !(advance_d && queue_empty);
  assign push_slot   = queue_count - 2'(pop);

  always_ff @(posedge pipe_clk) begin
    if (rst || flush) begin
      queue_count <= 2'd0;
      queue_empty <= 1'b1;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      queue_empty <= queue_count + 2'(push) - 2'(pop) == 2'd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && push_slot == 2'(i)) begin
        queue_instr[i] <= imem_rdata;
        queue_pc[i]    <= pc_arrive;
      end else if (pop && i < 2) begin
        queue_instr[i] <= queue_instr[i+1];
        queue_pc[i]    <= queue_pc[i+1];
      end
    end
  end

  // DECODE
  logic        illegal_d;
  logic        uses_rs1_d;
  logic        uses_rs2_d;
  logic        writes_d;
  logic        load_d;
  logic        store_d;
  logic        branch_d;
  logic        jal_d;
  logic        jalr_d;
  logic        ecall_d;
  logic [9:0]  alu_d;
  logic        arith_d;
  logic [1:0]  b_source_d;
  logic [31:0] imm_d;
  logic [4:0]  rs1_d;
  logic [4:0]  rs2_d;
  logic [4:0]  rd_d;

  hpe_core_decode u_decode (
    .instr      (head_instr),
    .illegal    (illegal_d),
    .uses_rs1   (uses_rs1_d),
    .uses_rs2   (uses_rs2_d),
    .writes_rd  (writes_d),
    .is_load    (load_d),
    .is_store   (store_d),
    .is_branch  (branch_d),
    .is_jal     (jal_d),
    .is_jalr    (jalr_d),
    .is_ecall   (ecall_d),
    .alu_select (alu_d),
    .alu_arith  (arith_d),
    .b_source   (b_source_d),
    .imm        (imm_d)
  );

  assign rs1_d = head_instr[19:15];
  assign rs2_d = head_instr[24:20];
  assign rd_d  = head_instr[11:7];

  // JAL redirects from decode; the PC wraps at 1 KiB, so only word bits 9:2 are added.
  assign target_jal = head_pc + head_instr[29:22];
  assign redirect_d = advance_d && jal_d && !redirect_x && !stop;

  // REGISTER FILE
  logic        rf_we;
  logic [4:0]  rf_waddr;
  logic [31:0] rf_wdata;
  logic [31:0] rf_rdata1;
  logic [31:0] rf_rdata2;
  logic        field_we;
  logic [4:0]  field_dest;
  logic [31:0] field_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_we <= 1'b0;
    end else begin
      field_we <= fld_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_dest  <= fld_dest;
    field_value <= fld_value;
  end

  hpe_core_regfile u_regfile (
    .clk         (clk),
    .scan_en     (scan_en),
    .pipe_we     (rf_we),
    .pipe_waddr  (rf_waddr),
    .pipe_wdata  (rf_wdata),
    .field_we    (field_we),
    .field_waddr (field_dest),
    .field_wdata (field_value),
    .raddr1      (rs1_d),
    .raddr2      (rs2_d),
    .rdata1      (rf_rdata1),
    .rdata2      (rf_rdata2)
  );

  // OPERANDS AND HAZARDS
  logic [31:0] rs1_value_d;
  logic [31:0] rs2_value_d;
  logic [31:0] b_value_d;
  logic        writes_x;
  logic        writes_m1;
  logic        writes_m2;
  logic        writes_w;
  logic        load_x;
  logic        load_m1;
  logic        dload_m2;         // data-memory load in M2
  logic        word_m2;
  logic        store_x;
  logic [1:0]  size_x;
  logic        substore_x;
  logic        substore_m1;
  logic        substore_m2;
  logic [4:0]  rd_x;
  logic [4:0]  rd_m1;
  logic [4:0]  rd_m2;
  logic [4:0]  fwd_a_d;
  logic [4:0]  fwd_b_d;
  logic        load_hazard;
  logic        memory_hazard;
  logic        rf_write;         // W writes, before the deadline squash

  assign rf_write    = valid_w && writes_w;
  assign rs1_value_d = (rf_write && rf_waddr == rs1_d) ? rf_wdata : rf_rdata1;
  assign rs2_value_d = (rf_write && rf_waddr == rs2_d) ? rf_wdata : rf_rdata2;

  always_comb begin
    unique case (b_source_d)
      2'd0:    b_value_d = rs2_value_d;
      2'd1:    b_value_d = imm_d;
      2'd2:    b_value_d = {imm_d[31:10], head_pc, 2'b00};
      default: b_value_d = {22'd0, head_pc + 8'd1, 2'b00};
    endcase
  end

  function automatic logic [4:0] forward_select(
    input logic       used,
    input logic       hit_x,
    input logic       hit_m1,
    input logic       hit_m2,
    input logic       dload_word
  );
    logic [4:0] select;
    select = '0;
    if (!used) begin
      select[FWD_REG] = 1'b1;
    end else if (hit_x) begin
      select[FWD_M1] = 1'b1;
    end else if (hit_m1) begin
      select[FWD_M2] = 1'b1;
    end else if (hit_m2) begin
      select[dload_word ? FWD_LOAD : FWD_W] = 1'b1;
    end else begin
      select[FWD_REG] = 1'b1;
    end
    return select;
  endfunction

  logic hit1_x, hit1_m1, hit1_m2;
  logic hit2_x, hit2_m1, hit2_m2;

  assign hit1_x  = valid_x  && writes_x  && rd_x  == rs1_d;
  assign hit1_m1 = valid_m1 && writes_m1 && rd_m1 == rs1_d;
  assign hit1_m2 = valid_m2 && writes_m2 && rd_m2 == rs1_d;
  assign hit2_x  = valid_x  && writes_x  && rd_x  == rs2_d;
  assign hit2_m1 = valid_m1 && writes_m1 && rd_m1 == rs2_d;
  assign hit2_m2 = valid_m2 && writes_m2 && rd_m2 == rs2_d;

  assign fwd_a_d = forward_select(uses_rs1_d, hit1_x, hit1_m1, hit1_m2,
                                  dload_m2 && word_m2);
  assign fwd_b_d = forward_select(uses_rs2_d && b_source_d == 2'd0, hit2_x, hit2_m1,
                                  hit2_m2, dload_m2 && word_m2);

  // Loads forward from W as a raw word, so a consumer waits until then; a byte or
  // halfword load is aligned in W and is read through the register file after it.
  logic subload_m2;

  assign subload_m2  = dload_m2 && !word_m2;
  assign load_hazard = (uses_rs1_d && ((hit1_x && load_x) || (hit1_m1 && load_m1) ||
                                       (hit1_m2 && subload_m2))) ||
                       (uses_rs2_d && ((hit2_x && load_x) || (hit2_m1 && load_m1) ||
                                       (hit2_m2 && subload_m2)));

  // A byte or halfword store writes back in W, so no other access may pass it.
  assign memory_hazard = (load_d || store_d) &&
                         ((valid_x && substore_x) || (valid_m1 && substore_m1) ||
                          (valid_m2 && substore_m2));

  assign stall_d = head_valid && (load_hazard || memory_hazard);

  // EXECUTE REGISTERS
  logic        illegal_x;
  logic        branch_x;
  logic        jal_x;
  logic        jalr_x;
  logic        ecall_x;
  logic [9:0]  alu_x;
  logic        arith_x;
  logic [2:0]  funct3_x;
  logic [31:0] a_x;
  logic [31:0] b_x;
  logic [31:0] imm_x;
  logic [7:0]  target_x;
  logic [4:0]  fwd_a_x;
  logic [4:0]  fwd_b_x;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_x <= 1'b0;
    end else begin
      valid_x <= advance_d && !redirect_x && !stop;
    end
  end

  always_ff @(posedge pipe_clk) begin
    illegal_x  <= illegal_d;
    writes_x   <= writes_d;
    load_x     <= load_d;
    store_x    <= store_d;
    substore_x <= store_d && head_instr[13:12] != 2'b10;
    branch_x   <= branch_d;
    jal_x      <= jal_d;
    jalr_x     <= jalr_d;
    ecall_x    <= ecall_d;
    alu_x      <= alu_d;
    arith_x    <= arith_d;
    funct3_x   <= head_instr[14:12];
    size_x     <= head_instr[13:12];
    rd_x       <= rd_d;
    a_x        <= rs1_value_d;
    b_x        <= b_value_d;
    imm_x      <= imm_d;
    target_x   <= head_pc + {head_instr[29:25], head_instr[11:9]};
    fwd_a_x    <= fwd_a_d;
    fwd_b_x    <= fwd_b_d;
  end

  // EXECUTE
  logic [31:0] result_m1;
  logic [31:0] result_m2;
  logic [31:0] result_w;
  logic [31:0] a_fwd;
  logic [31:0] b_fwd;
  logic [31:0] alu_result;
  logic        equal;
  logic        less;
  logic        less_unsigned;
  logic        taken;
  logic [31:0] mem_addr;
  logic        in_dmem;
  logic        in_mmio;
  logic        misaligned;
  logic        mem_fault;
  logic        target_fault;
  logic        memory_x;

  always_comb begin
    a_fwd = ({32{fwd_a_x[FWD_REG]}}  & a_x)       |
            ({32{fwd_a_x[FWD_M1]}}   & result_m1) |
            ({32{fwd_a_x[FWD_M2]}}   & result_m2) |
            ({32{fwd_a_x[FWD_W]}}    & result_w)  |
            ({32{fwd_a_x[FWD_LOAD]}} & dmem_rdata);
    b_fwd = ({32{fwd_b_x[FWD_REG]}}  & b_x)       |
            ({32{fwd_b_x[FWD_M1]}}   & result_m1) |
            ({32{fwd_b_x[FWD_M2]}}   & result_m2) |
            ({32{fwd_b_x[FWD_W]}}    & result_w)  |
            ({32{fwd_b_x[FWD_LOAD]}} & dmem_rdata);
  end

  hpe_core_alu u_alu (
    .a             (a_fwd),
    .b             (b_fwd),
    .select        (alu_x),
    .arith         (arith_x),
    .result        (alu_result),
    .equal         (equal),
    .less          (less),
    .less_unsigned (less_unsigned)
  );

  always_comb begin
    unique case (funct3_x)
      3'b000:  taken = equal;
      3'b001:  taken = !equal;
      3'b100:  taken = less;
      3'b101:  taken = !less;
      3'b110:  taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

  assign mem_addr       = a_fwd + imm_x;
  assign redirect_x     = valid_x && (jalr_x || (branch_x && taken));
  assign target_x_final = jalr_x ? mem_addr[9:2] : target_x;

  assign memory_x   = load_x || store_x;
  assign in_dmem    = (mem_addr[31:10] == 22'd0);
  assign in_mmio    = (mem_addr[31:8] == 24'h000010);
  assign misaligned = (size_x == 2'b10 && mem_addr[1:0] != 2'b00) ||
                      (size_x == 2'b01 && mem_addr[0]);
  assign mem_fault  = memory_x &&
                      (misaligned || !(in_dmem || in_mmio) || (in_mmio && size_x != 2'b10));

  // A taken transfer to a target with bit 1 set faults, as RV32I's
  // misaligned-fetch exception. JALR clears only bit 0 of its sum.
  assign target_fault = (jal_x && imm_x[1]) ||
                        (branch_x && taken && imm_x[1]) ||
                        (jalr_x && mem_addr[1]);

  assign stop_x = valid_x && (ecall_x || illegal_x || mem_fault || target_fault);
  assign stop   = stop_x || deadline;

  // PROGRAM STATUS
  logic done;
  logic fault;
  logic timeout;
  logic clear;

  // Results and status are cleared a cycle after the take to keep the take input
  // off a wide fanout. Nothing reads them in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      fault   <= 1'b0;
      timeout <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
      if (clear) begin
        done    <= 1'b0;
        fault   <= 1'b0;
        timeout <= 1'b0;
      end else if (deadline) begin
        timeout <= !done && !fault;
      end else if (stop_x) begin
        done  <= ecall_x;
        fault <= !ecall_x;
      end
    end
  end

  // MEMORY STAGE 1
  logic        store_m1;
  logic        mmio_m1;
  logic [1:0]  size_m1;
  logic        unsigned_m1;
  logic [9:0]  addr_m1;
  logic [31:0] sdata_m1;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_m1 <= 1'b0;
    end else begin
      valid_m1 <= valid_x && !stop;
    end
  end

  always_ff @(posedge pipe_clk) begin
    writes_m1   <= writes_x;
    load_m1     <= load_x;
    store_m1    <= store_x;
    substore_m1 <= substore_x;
    mmio_m1     <= in_mmio;
    size_m1     <= size_x;
    unsigned_m1 <= funct3_x[2];
    rd_m1       <= rd_x;
    result_m1   <= alu_result;
    addr_m1     <= mem_addr[9:0];
    sdata_m1    <= b_fwd;
  end

  logic        mmio_access;
  logic [31:0] mmio_rdata;

  assign mmio_access = valid_m1 && mmio_m1 && (load_m1 || store_m1) && !deadline;

  hpe_core_mmio #(.CORE_ID(CORE_ID), .NUM_CORES(NUM_CORES)) u_mmio (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_pkt        (rec_pkt),
    .rec_len        (rec_len),
    .rec_beats      (rec_beats),
    .rec_trunc      (rec_trunc),
    .rec_long       (rec_long),
    .rec_meta       (rec_meta),
    .walk_done      (walk_done),
    .walk_short     (walk_short),
    .walk_cut       (walk_cut),
    .take           (take),
    .clear          (clear),
    .deadline       (deadline),
    .field_we       (field_we),
    .field_dest     (field_dest),
    .fault          (fault),
    .timeout        (timeout),
    .access         (mmio_access),
    .access_we      (store_m1),
    .access_word    (addr_m1[7:2]),
    .access_wdata   (sdata_m1),
    .access_rdata   (mmio_rdata),
    .res_valid      (res_valid),
    .res_pkt        (res_pkt),
    .res_beats      (res_beats),
    .res_len        (res_len),
    .res_flags      (res_flags),
    .res_data       (res_data),
    .res_ometa      (res_ometa),
    .ft_req_valid   (ft_req_valid),
    .ft_req_op      (ft_req_op),
    .ft_req_index   (ft_req_index),
    .ft_req_wdata   (ft_req_wdata),
    .ft_req_pkt     (ft_req_pkt),
    .ft_rsp_valid   (ft_rsp_valid),
    .ft_rsp_pkt     (ft_rsp_pkt),
    .ft_rsp_data    (ft_rsp_data),
    .ft_rsp_err     (ft_rsp_err),
    .ft_rsp_lock    (ft_rsp_lock),
    .ft_release     (ft_release),
    .ft_release_pkt (ft_release_pkt)
  );

  // MEMORY STAGE 2
  logic [1:0]  size_m2;
  logic        unsigned_m2;
  logic [9:0]  addr_m2;
  logic [15:0] sdata_m2;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_m2 <= 1'b0;
    end else begin
      valid_m2 <= valid_m1 && !deadline;
    end
  end

  always_ff @(posedge pipe_clk) begin
    writes_m2   <= writes_m1;
    dload_m2    <= load_m1 && !mmio_m1;
    word_m2     <= size_m1 == 2'b10;
    substore_m2 <= substore_m1;
    size_m2     <= size_m1;
    unsigned_m2 <= unsigned_m1;
    rd_m2       <= rd_m1;
    result_m2   <= (load_m1 && mmio_m1) ? mmio_rdata : result_m1;
    addr_m2     <= addr_m1;
    sdata_m2    <= sdata_m1[15:0];
  end

  // WRITEBACK
  logic        dload_w;
  logic        substore_w;
  logic [1:0]  size_w;
  logic        unsigned_w;
  logic [4:0]  rd_w;
  logic [9:0]  addr_w;
  logic [15:0] sdata_w;
  logic [31:0] load_value;
  logic [31:0] merged;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid_w <= 1'b0;
    end else begin
      valid_w <= valid_m2 && !deadline;
    end
  end

  always_ff @(posedge pipe_clk) begin
    writes_w   <= writes_m2;
    dload_w    <= dload_m2;
    substore_w <= substore_m2;
    size_w     <= size_m2;
    unsigned_w <= unsigned_m2;
    rd_w       <= rd_m2;
    result_w   <= result_m2;
    addr_w     <= addr_m2;
    sdata_w    <= sdata_m2;
  end

  always_comb begin
    logic [15:0] half;
    logic [7:0]  byte_value;
    half       = addr_w[1] ? dmem_rdata[31:16] : dmem_rdata[15:0];
    byte_value = addr_w[0] ? half[15:8] : half[7:0];
    unique case (size_w)
      2'b00:   load_value = {{24{byte_value[7] && !unsigned_w}}, byte_value};
      2'b01:   load_value = {{16{half[15] && !unsigned_w}}, half};
      default: load_value = dmem_rdata;
    endcase
  end

  always_comb begin
    merged = dmem_rdata;
    if (size_w == 2'b01) begin
      if (addr_w[1]) begin
        merged[31:16] = sdata_w[15:0];
      end else begin
        merged[15:0] = sdata_w[15:0];
      end
    end else begin
      // Fixed byte slices, because a variable part-select as the target is
      // misread in the gate-level simulation.
      for (int b = 0; b < 4; b++) begin
        if (addr_w[1:0] == 2'(b)) begin
          merged[8*b +: 8] = sdata_w[7:0];
        end
      end
    end
  end

  assign rf_we    = valid_w && writes_w && !deadline;
  assign rf_waddr = rd_w;
  assign rf_wdata = dload_w ? load_value : result_w;

  // CONFIGURATION ACCESS
  logic        cfg_req;
  logic        cfg_write;
  logic        cfg_dmem;
  logic [7:0]  cfg_word;
  logic [31:0] cfg_data;
  logic [2:0]  cfg_wait;
  logic        cfg_hit;

  assign cfg_hit = cfg_valid && cfg_addr[15:11] == 5'(CFG_CORE[15:11] + CORE_ID);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req  <= 1'b0;
      cfg_wait <= 3'd0;
    end else begin
      cfg_req  <= cfg_hit;
      cfg_wait <= {cfg_wait[1:0], cfg_req};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_hit) begin
      cfg_write <= cfg_we;
      cfg_dmem  <= cfg_addr[10];
      cfg_word  <= cfg_addr[9:2];
      cfg_data  <= cfg_wdata;
    end
  end

  assign cfg_rvalid = cfg_wait[2];
  assign cfg_rdata  = cfg_rvalid ? (cfg_dmem ? dmem_rdata : imem_rdata) : 32'd0;

  // MEMORIES
  logic        imem_req;
  logic        imem_we;
  logic [7:0]  imem_addr;
  logic        dmem_req;
  logic        dmem_we;
  logic [7:0]  dmem_addr;
  logic [31:0] dmem_wdata;
  logic        rmw_w;
  logic        dmem_x;
  logic        cfg_imem_req;
  logic        cfg_dmem_req;

  assign cfg_imem_req = cfg_req && !cfg_dmem;
  assign cfg_dmem_req = cfg_req && cfg_dmem;

  assign imem_req  = start || running || cfg_imem_req;
  assign imem_we   = cfg_imem_req && cfg_write;
  assign imem_addr = cfg_imem_req ? cfg_word : fetch_addr;

  hpe_sram_256x32 u_imem (
    .clk   (clk),
    .req   (imem_req),
    .we    (imem_we),
    .addr  (imem_addr),
    .wdata (cfg_data),
    .rdata (imem_rdata)
  );

  // Every load and store reads or writes here; only the write waits for the address check.
  assign rmw_w    = valid_w && substore_w;
  assign dmem_x   = valid_x && memory_x;
  assign dmem_req = cfg_dmem_req || rmw_w || dmem_x;

  always_comb begin
    if (cfg_dmem_req) begin
      dmem_we    = cfg_write;
      dmem_addr  = cfg_word;
      dmem_wdata = cfg_data;
    end else if (rmw_w) begin
      dmem_we    = !deadline;
      dmem_addr  = addr_w[9:2];
      dmem_wdata = merged;
    end else begin
      dmem_we    = store_x && !substore_x && in_dmem && !misaligned && !deadline;
      dmem_addr  = mem_addr[9:2];
      dmem_wdata = b_fwd;
    end
  end

  hpe_sram_256x32 u_dmem (
    .clk   (clk),
    .req   (dmem_req),
    .we    (dmem_we),
    .addr  (dmem_addr),
    .wdata (dmem_wdata),
    .rdata (dmem_rdata)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) !(field_we && rf_we))
    else $error("field write while the program writes the register file");
  assert property (@(posedge clk) disable iff (rst)
                   !(push && !pop && queue_count == 2'd3))
    else $error("instruction queue overflow");
  assert property (@(posedge clk) disable iff (rst)
                   !(cfg_dmem_req && rmw_w) && !(cfg_dmem_req && dmem_x) && !(rmw_w && dmem_x))
    else $error("data memory requested twice in one cycle");
  assert property (@(posedge clk) disable iff (rst) !(cfg_req && running))
    else $error("configuration access while the core runs");

endmodule
