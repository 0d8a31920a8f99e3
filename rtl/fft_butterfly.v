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
  wire [35:0] plus;
  wire [35:0] minus;

  fft_prefix_add u_plus (
    .left     (a),
    .right    (b_used),
    .carry_in (1'b0),
    .sum      (plus)
  );

  fft_prefix_add u_minus (
    .left     (a),
    .right    (~b_used),
    .carry_in (1'b1),
    .sum      (minus)
  );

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

endmodule
