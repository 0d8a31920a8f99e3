module fft_butterfly (
  input  [35:0] a,
  input  [35:0] b,
  input         b_enable,
  input         radix13,
  output [17:0] sum,
  output [17:0] diff
);

  // both sums are written out as prefix networks, as the MAC's final add is, so that synthesis keeps their depth
  wire [35:0] b_used = b & {36{b_enable}};
  wire [35:0] plus = prefix_sum(a, b_used, 1'b0);
  wire [35:0] minus = prefix_sum(a, ~b_used, 1'b1);

  // the rounding half LSB is already in a
  wire [20:0] plus_scaled = radix13 ? {plus[35], plus[35:16]} : plus[35:15];
  wire [20:0] minus_scaled = radix13 ? {minus[35], minus[35:16]} : minus[35:15];

  assign sum = saturate(plus_scaled);
  assign diff = saturate(minus_scaled);

  function [17:0] saturate;
    input [20:0] value;
    begin
      if (value[20] && !(&value[19:17]))
        saturate = 18'h20000;
      else if (!value[20] && (|value[19:17]))
        saturate = 18'h1ffff;
      else
        saturate = value[17:0];
    end
  endfunction

  // sklansky carries: at each level the upper half of every block takes the carry out of its lower half
  function [35:0] prefix_sum;
    input [35:0] left;
    input [35:0] right;
    input        carry_in;
    reg   [35:0] g;
    reg   [35:0] p;
    integer      level;
    integer      column;
    begin
      g = left & right;
      p = left ^ right;
      g[0] = g[0] | (p[0] & carry_in);
      for (level = 0; level < 6; level = level + 1) begin
        for (column = 0; column < 36; column = column + 1) begin
          if ((column >> level) % 2 == 1) begin
            g[column] = g[column] | (p[column] & g[((column >> level) << level) - 1]);
            p[column] = p[column] & p[((column >> level) << level) - 1];
          end
        end
      end
      prefix_sum = left ^ right ^ {g[34:0], carry_in};
    end
  endfunction

endmodule
