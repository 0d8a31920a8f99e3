module fft_prefix_add (
  input  [35:0] left,
  input  [35:0] right,
  input         carry_in,
  output [35:0] sum
);

  // the FFT's wide adds, written out as prefix networks, because synthesis thins a plain sum down to the cycle
  // and the placed wires then take the margin
  // sklansky carries: at each level the upper half of every block takes the carry out of its lower half
  reg   [35:0] g;
  reg   [35:0] p;
  integer      level;
  integer      column;

  always @* begin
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
  end

  assign sum = left ^ right ^ {g[34:0], carry_in};

endmodule
