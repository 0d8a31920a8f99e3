module fft_coeff (
  input              clk,
  input              radix13,
  input        [2:0] pair,
  input              phase_b,
  output reg [125:0] booth,
  output reg  [35:0] correction,
  output reg   [3:0] fixed_mode,
  output reg         v0_enable
);

  reg [125:0] booth_next;
  reg  [35:0] correction_next;
  reg   [3:0] fixed_next;
  reg   [6:0] product;
  reg   [3:0] index;
  reg  [13:0] constant;
  reg  [20:0] digits;
  reg   [6:0] signs;
  integer m;

  // offsets of the rows whose sign bit the trees invert, modulo 2^36
  localparam [35:0] BOOTH_ROWS = 36'hc00100000;
  localparam [35:0] V0_ROW = 36'hfe0000000;
  localparam [35:0] TOP_PLUS = 36'hfc0000000;
  localparam [35:0] TOP_MINUS = 36'hfc0001000;
  localparam [35:0] TOP_MINUS_HALF = 36'hfe0000800;
  localparam [35:0] ROWS_PLUS = 36'hff76c0000;
  localparam [35:0] ROWS_MINUS = 36'hff76c0225;

  // the i and q multipliers share every constant, because the lanes hand the i multiplier of the B cycle
  // the q difference with its sign already inverted
  always @* begin
    // the A cycle adds v0 and the rounding half LSB of the pass
    if (phase_b)
      correction_next = BOOTH_ROWS;
    else if (radix13)
      correction_next = BOOTH_ROWS + V0_ROW + 36'h8000;
    else
      correction_next = BOOTH_ROWS + V0_ROW + 36'h4000;
    booth_next = 126'd0;
    for (m = 0; m < 6; m = m + 1) begin
      product = {3'd0, operand_pair(m[2:0], radix13)} * {4'd0, pair};
      index = residue(product, radix13);
      constant = phase_b ? sine(index, radix13) : cosine(index, radix13);
      digits = encode(constant);
      signs = {digits[20], digits[17], digits[14], digits[11], digits[8], digits[5], digits[2]};
      booth_next[21*m +: 21] = digits;
      correction_next = correction_next + spread(signs);
    end

    // pair 5 of the radix-15 pass on the fixed multiplier
    product = {4'd0, pair} * 7'd5;
    index = residue(product, 1'b0);
    fixed_next = 4'd0;
    if (!radix13 && !phase_b) begin
      fixed_next = (index == 4'd0) ? 4'b0001 : 4'b0011;
      correction_next = correction_next + ((index == 4'd0) ? TOP_PLUS : TOP_MINUS_HALF);
    end else if (!radix13 && index == 4'd5) begin
      fixed_next = 4'b0110;
      correction_next = correction_next + TOP_MINUS + ROWS_PLUS;
    end else if (!radix13 && index == 4'd10) begin
      fixed_next = 4'b1101;
      correction_next = correction_next + TOP_PLUS + ROWS_MINUS;
    end
  end

  always @(posedge clk) begin
    booth <= booth_next;
    correction <= correction_next;
    fixed_mode <= fixed_next;
    v0_enable <= !phase_b;
  end

  // pair held in each multiplier slot
  function [3:0] operand_pair;
    input [2:0] slot;
    input       short;
    begin
      if (short || slot < 3'd4)
        operand_pair = {1'b0, slot} + 4'd1;
      else
        operand_pair = {1'b0, slot} + 4'd2;
    end
  endfunction

  function [3:0] residue;
    input [6:0] value;
    input       short;
    reg   [6:0] rest;
    integer     k;
    begin
      rest = value;
      for (k = 0; k < 4; k = k + 1)
        if (short ? rest >= 7'd13 : rest >= 7'd15)
          rest = rest - (short ? 7'd13 : 7'd15);
      residue = rest[3:0];
    end
  endfunction

  // radix-4 booth digits, {neg, two, one} each
  function [20:0] encode;
    input [13:0] value;
    reg   [14:0] padded;
    integer      k;
    begin
      padded = {value, 1'b0};
      for (k = 0; k < 7; k = k + 1) begin
        encode[3*k] = padded[2*k+1] ^ padded[2*k];
        encode[3*k+1] = (padded[2*k+2] & !padded[2*k+1] & !padded[2*k]) |
                        (!padded[2*k+2] & padded[2*k+1] & padded[2*k]);
        encode[3*k+2] = padded[2*k+2];
      end
    end
  endfunction

  // each complemented row needs one LSB at its weight
  function [35:0] spread;
    input [6:0] negative;
    begin
      spread = {23'd0, negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0,
                negative[1], 1'b0, negative[0]};
    end
  endfunction

  function [13:0] cosine;
    input [3:0] angle;
    input       short;
    begin
      if (short) begin
        case (angle)
          4'd0:    cosine = 14'sd4096;
          4'd1:    cosine = 14'sd3627;
          4'd2:    cosine = 14'sd2327;
          4'd3:    cosine = 14'sd494;
          4'd4:    cosine = -14'sd1452;
          4'd5:    cosine = -14'sd3066;
          4'd6:    cosine = -14'sd3977;
          4'd7:    cosine = -14'sd3977;
          4'd8:    cosine = -14'sd3066;
          4'd9:    cosine = -14'sd1452;
          4'd10:   cosine = 14'sd494;
          4'd11:   cosine = 14'sd2327;
          default: cosine = 14'sd3627;
        endcase
      end else begin
        case (angle)
          4'd0:    cosine = 14'sd4096;
          4'd1:    cosine = 14'sd3742;
          4'd2:    cosine = 14'sd2741;
          4'd3:    cosine = 14'sd1266;
          4'd4:    cosine = -14'sd428;
          4'd5:    cosine = -14'sd2048;
          4'd6:    cosine = -14'sd3314;
          4'd7:    cosine = -14'sd4006;
          4'd8:    cosine = -14'sd4006;
          4'd9:    cosine = -14'sd3314;
          4'd10:   cosine = -14'sd2048;
          4'd11:   cosine = -14'sd428;
          4'd12:   cosine = 14'sd1266;
          4'd13:   cosine = 14'sd2741;
          default: cosine = 14'sd3742;
        endcase
      end
    end
  endfunction

  // imaginary part, -round(4096 sin)
  function [13:0] sine;
    input [3:0] angle;
    input       short;
    begin
      if (short) begin
        case (angle)
          4'd0:    sine = 14'sd0;
          4'd1:    sine = -14'sd1904;
          4'd2:    sine = -14'sd3371;
          4'd3:    sine = -14'sd4066;
          4'd4:    sine = -14'sd3830;
          4'd5:    sine = -14'sd2716;
          4'd6:    sine = -14'sd980;
          4'd7:    sine = 14'sd980;
          4'd8:    sine = 14'sd2716;
          4'd9:    sine = 14'sd3830;
          4'd10:   sine = 14'sd4066;
          4'd11:   sine = 14'sd3371;
          default: sine = 14'sd1904;
        endcase
      end else begin
        case (angle)
          4'd0:    sine = 14'sd0;
          4'd1:    sine = -14'sd1666;
          4'd2:    sine = -14'sd3044;
          4'd3:    sine = -14'sd3896;
          4'd4:    sine = -14'sd4074;
          4'd5:    sine = -14'sd3547;
          4'd6:    sine = -14'sd2408;
          4'd7:    sine = -14'sd852;
          4'd8:    sine = 14'sd852;
          4'd9:    sine = 14'sd2408;
          4'd10:   sine = 14'sd3547;
          4'd11:   sine = 14'sd4074;
          4'd12:   sine = 14'sd3896;
          4'd13:   sine = 14'sd3044;
          default: sine = 14'sd1666;
        endcase
      end
    end
  endfunction

endmodule
