// Integer ALU and branch comparator of the core's execute stage.
module hpe_core_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [9:0]  select,        // add, sub, sll, slt, sltu, xor, srl/sra, or, and, pass b
  input  logic        arith,
  output logic [31:0] result,
  output logic        equal,
  output logic        less,
  output logic        less_unsigned
);

  logic [31:0] sum;
  logic [31:0] difference;
  logic [31:0] shifted_left;
  logic [31:0] shifted_right;

  assign equal         = (a == b);
  assign less          = ($signed(a) < $signed(b));
  assign less_unsigned = (a < b);

  assign sum           = a + b;
  assign difference    = a - b;
  assign shifted_left  = a << b[4:0];
  assign shifted_right = 32'($signed({arith && a[31], a}) >>> b[4:0]);

  assign result = ({32{select[0]}} & sum)                   |
                  ({32{select[1]}} & difference)            |
                  ({32{select[2]}} & shifted_left)          |
                  ({32{select[3]}} & {31'd0, less})         |
                  ({32{select[4]}} & {31'd0, less_unsigned}) |
                  ({32{select[5]}} & (a ^ b))               |
                  ({32{select[6]}} & shifted_right)         |
                  ({32{select[7]}} & (a | b))               |
                  ({32{select[8]}} & (a & b))               |
                  ({32{select[9]}} & b);

endmodule
