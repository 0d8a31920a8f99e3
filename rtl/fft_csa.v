module fft_csa #(
  parameter WIDTH = 36
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

  assign sum = a ^ b ^ c;
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
