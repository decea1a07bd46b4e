// One-hot decode of the byte index a + b + c (mod 128) without a carry chain.
module hpe_extractor_decode (
  input  logic [6:0]   a,
  input  logic [6:0]   b,
  input  logic [6:0]   c,
  output logic [127:0] hit
);

  // CARRY-SAVE STAGE
  logic [6:0] sum;
  logic [6:0] carry;

  assign sum   = a ^ b ^ c;
  assign carry = {(a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0]), 1'b0};

  // BIT TERMS
  // For index k, bit i holds when sum[i] ^ carry[i] ^ k[i] equals the carry
  // that k itself implies out of bit i-1, which is generate if k[i-1] is set
  // and propagate otherwise. Each bit therefore has four terms.
  logic [6:0] half;
  logic [6:0] generate_bit;
  logic [6:0] propagate_bit;
  logic [6:0][3:0] term;

  assign half          = sum ^ carry;
  assign generate_bit  = sum & carry;
  assign propagate_bit = sum | carry;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      for (int v = 0; v < 4; v++) begin
        logic carry_in;
        if (i == 0) begin
          carry_in = 1'b0;
        end else begin
          carry_in = v[0] ? generate_bit[i-1] : propagate_bit[i-1];
        end
        term[i][v] = !(half[i] ^ v[1] ^ carry_in);
      end
    end
  end

  // INDEX LINES
  // The bit terms are first combined into lines for bits 2:0 and for bits
  // 6:2, so that no term drives more than a few gates.
  logic [7:0]  low;
  logic [31:0] high;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      low[k] = term[0][{k[0], 1'b0}] & term[1][{k[1], k[0]}] & term[2][{k[2], k[1]}];
    end
    for (int k = 0; k < 32; k++) begin
      high[k] = term[3][{k[1], k[0]}] & term[4][{k[2], k[1]}] & term[5][{k[3], k[2]}]
              & term[6][{k[4], k[3]}];
    end
    for (int k = 0; k < 128; k++) begin
      hit[k] = low[k[2:0]] & high[k[6:2]];
    end
  end

endmodule
