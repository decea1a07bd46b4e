// RV32I instruction decoder of the core's decode stage.
module hpe_core_decode (
  input  logic [31:0] instr,
  output logic        illegal,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        writes_rd,     // writes a register other than x0
  output logic        is_load,
  output logic        is_store,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_ecall,
  output logic [9:0]  alu_select,    // one-hot, see hpe_core_alu
  output logic        alu_arith,     // SRA or SRAI
  output logic [1:0]  b_source,      // 0 rs2, 1 immediate, 2 AUIPC sum, 3 link address
  output logic [31:0] imm
);

  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic       f7_zero;
  logic       f7_alt;

  assign opcode  = instr[6:0];
  assign funct3  = instr[14:12];
  assign funct7  = instr[31:25];
  assign f7_zero = (funct7 == 7'b0000000);
  assign f7_alt  = (funct7 == 7'b0100000);

  // INSTRUCTION CLASS
  logic lui, auipc, jal, jalr, branch, load, store, op_imm, op_reg, fence, ecall;

  always_comb begin
    lui    = (opcode == OP_LUI);
    auipc  = (opcode == OP_AUIPC);
    jal    = (opcode == OP_JAL);
    jalr   = (opcode == OP_JALR) && (funct3 == 3'b000);
    branch = (opcode == OP_BRANCH) && (funct3[2:1] != 2'b01);
    load   = (opcode == OP_LOAD) && (funct3[1:0] != 2'b11) && !(funct3[2] && funct3[1]);
    store  = (opcode == OP_STORE) && !funct3[2] && (funct3[1:0] != 2'b11);
    fence  = (opcode == OP_FENCE) && (funct3 == 3'b000);
    ecall  = (instr == {25'd0, OP_SYSTEM});

    op_imm = 1'b0;
    if (opcode == OP_IMM) begin
      unique case (funct3)
        3'b001:  op_imm = f7_zero;
        3'b101:  op_imm = f7_zero || f7_alt;
        default: op_imm = 1'b1;
      endcase
    end

    op_reg = (opcode == OP_REG) &&
             (f7_zero || (f7_alt && (funct3 == 3'b000 || funct3 == 3'b101)));
  end

  assign illegal   = !(lui || auipc || jal || jalr || branch || load || store ||
                       op_imm || op_reg || fence || ecall);
  assign uses_rs1  = (jalr || branch || load || store || op_imm || op_reg) &&
                     (instr[19:15] != 5'd0);
  assign uses_rs2  = (branch || store || op_reg) && (instr[24:20] != 5'd0);
  assign writes_rd = (lui || auipc || jal || jalr || load || op_imm || op_reg) &&
                     (instr[11:7] != 5'd0);
  assign is_load   = load;
  assign is_store  = store;
  assign is_branch = branch;
  assign is_jal    = jal;
  assign is_jalr   = jalr;
  assign is_ecall  = ecall;

  // ALU CONTROL
  logic arith;
  logic pass;

  assign arith     = (op_reg || op_imm) && instr[30];
  assign pass      = lui || auipc || jal || jalr;
  assign alu_arith = arith;

  always_comb begin
    alu_select = '0;
    if (pass) begin
      alu_select[9] = 1'b1;
    end else if (op_reg || op_imm) begin
      unique case (funct3)
        3'b000:  alu_select[(op_reg && arith) ? 1 : 0] = 1'b1;
        3'b001:  alu_select[2] = 1'b1;
        3'b010:  alu_select[3] = 1'b1;
        3'b011:  alu_select[4] = 1'b1;
        3'b100:  alu_select[5] = 1'b1;
        3'b101:  alu_select[6] = 1'b1;
        3'b110:  alu_select[7] = 1'b1;
        default: alu_select[8] = 1'b1;
      endcase
    end
  end

  always_comb begin
    if (jal || jalr) begin
      b_source = 2'd3;
    end else if (auipc) begin
      b_source = 2'd2;
    end else if (lui || op_imm || load) begin
      b_source = 2'd1;
    end else begin
      b_source = 2'd0;
    end
  end

  // IMMEDIATE
  always_comb begin
    if (lui || auipc) begin
      imm = {instr[31:12], 12'd0};
    end else if (jal) begin
      imm = {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};
    end else if (branch) begin
      imm = {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
    end else if (store) begin
      imm = {{21{instr[31]}}, instr[30:25], instr[11:7]};
    end else begin
      imm = {{21{instr[31]}}, instr[30:20]};
    end
  end

endmodule
