// Carry-save reduction of one channel's eight samples, with the rounding constant folded in.
module mru_slice_reduce (
  input  logic [7:0][7:0] value,
  output logic [6:0]      sum,         // weight 8
  output logic [7:0]      carry,       // weight 8
  output logic            low_carry    // carry out of the three low bits
);

  // Eight samples and the constant stay below 2048, so every term is kept modulo 2048.
  localparam int WIDTH = 11;
  localparam logic [WIDTH-1:0] ROUNDING = 11'd4;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [7:0][WIDTH-1:0] term;
  logic [WIDTH-1:0]      sum_a;
  logic [WIDTH-1:0]      sum_b;
  logic [WIDTH-1:0]      sum_c;
  logic [WIDTH-1:0]      sum_d;
  logic [WIDTH-1:0]      sum_e;
  logic [WIDTH-1:0]      sum_f;
  logic [WIDTH-1:0]      sum_g;
  logic [WIDTH-1:0]      carry_a;
  logic [WIDTH-1:0]      carry_b;
  logic [WIDTH-1:0]      carry_c;
  logic [WIDTH-1:0]      carry_d;
  logic [WIDTH-1:0]      carry_e;
  logic [WIDTH-1:0]      carry_f;
  logic [WIDTH-1:0]      carry_g;
  logic [3:0]            low_total;

  for (genvar s = 0; s < 8; s++) begin : terms
    assign term[s] = WIDTH'(value[s]);
  end

  // NINE TERMS TO SIX
  assign {carry_a, sum_a} = compress(term[0], term[1], term[2]);
  assign {carry_b, sum_b} = compress(term[3], term[4], term[5]);
  assign {carry_c, sum_c} = compress(term[6], term[7], ROUNDING);

  // SIX TO FOUR
  assign {carry_d, sum_d} = compress(sum_a, carry_a, sum_b);
  assign {carry_e, sum_e} = compress(carry_b, sum_c, carry_c);

  // FOUR TO THREE
  assign {carry_f, sum_f} = compress(sum_d, carry_d, sum_e);

  // THREE TO TWO
  assign {carry_g, sum_g} = compress(sum_f, carry_f, carry_e);

  // LOW BITS AND OUTPUTS
  // The bits below weight 8 are added here, so the final add in c4 is only eight bits wide.
  // Bit 10 of the last sum term is always 0 in this tree.
  assign low_total = {1'b0, sum_g[2:0]} + {1'b0, carry_g[2:0]};
  assign low_carry = low_total[3];
  assign sum = sum_g[WIDTH-2:3];
  assign carry = carry_g[WIDTH-1:3];

endmodule
