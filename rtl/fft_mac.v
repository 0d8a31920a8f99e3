module fft_mac (
  input              clk,
  input      [113:0] operands,
  input       [18:0] fixed_operand,
  input       [17:0] v0,
  input              v0_enable,
  input      [125:0] booth,
  input       [35:0] correction,
  input        [3:0] fixed_mode,
  output reg  [35:0] total
);

  wire [49*36-1:0] rows;
  wire [10*36-1:0] partial;
  wire [3*36-1:0]  narrowed;
  wire [2*36-1:0]  last;
  reg  [10*36-1:0] partial_q;
  reg  [3*36-1:0]  narrowed_q;

  // booth rows, six multipliers of seven digits
  // each row carries its sign bit inverted, and the correction word holds the offsets, so no row is sign-extended
  genvar m, i;
  generate
    for (m = 0; m < 6; m = m + 1) begin : multipliers
      wire [18:0] x = operands[19*m +: 19];
      for (i = 0; i < 7; i = i + 1) begin : digits
        wire        one = booth[21*m+3*i];
        wire        two = booth[21*m+3*i+1];
        wire        neg = booth[21*m+3*i+2];
        wire [19:0] magnitude = ({20{one}} & {x[18], x}) | ({20{two}} & {x, 1'b0});
        wire [19:0] product = magnitude ^ {20{neg}};
        wire [35:0] offset = {16'd0, ~product[19], product[18:0]};
        assign rows[36*(7*m+i) +: 36] = offset << (2 * i);
      end
    end
  endgenerate

  // fixed multiplier: 4096, -2048 or +-3547 as 4096 - 512 - 32 - 4 - 1
  wire [18:0] y = {~fixed_operand[18], fixed_operand[17:0]};
  wire [18:0] y_rows = y ^ {19{fixed_mode[3]}};
  wire        rows_on = fixed_mode[2];
  reg  [35:0] fixed_top;

  always @* begin
    case (fixed_mode[1:0])
      2'd1:    fixed_top = {5'd0, y, 12'd0};
      2'd2:    fixed_top = {5'd0, ~y, 12'd0};
      2'd3:    fixed_top = {6'd0, ~y, 11'd0};
      default: fixed_top = 36'd0;
    endcase
  end

  assign rows[36*42 +: 36] = fixed_top;
  assign rows[36*43 +: 36] = {8'd0, y_rows & {19{rows_on}}, 9'd0};
  assign rows[36*44 +: 36] = {12'd0, y_rows & {19{rows_on}}, 5'd0};
  assign rows[36*45 +: 36] = {15'd0, y_rows & {19{rows_on}}, 2'd0};
  assign rows[36*46 +: 36] = {17'd0, y_rows & {19{rows_on}}};
  assign rows[36*47 +: 36] = {6'd0, {~v0[17], v0[16:0]} & {18{v0_enable}}, 12'd0};
  assign rows[36*48 +: 36] = correction;

  // 49 rows to ten, then to three, each registered, then to two and the final add
  // four carry-save levels a cycle at most, because a full adder drives its wire slowly once placed
  fft_reduce #(
    .WIDTH   (36),
    .ROWS    (49),
    .LEVELS  (4),
    .OUTPUTS (10)
  ) u_first (
    .rows   (rows),
    .result (partial)
  );

  always @(posedge clk) begin
    partial_q <= partial;
  end

  fft_reduce #(
    .WIDTH   (36),
    .ROWS    (10),
    .LEVELS  (4),
    .OUTPUTS (3)
  ) u_second (
    .rows   (partial_q),
    .result (narrowed)
  );

  always @(posedge clk) begin
    narrowed_q <= narrowed;
  end

  fft_reduce #(
    .WIDTH   (36),
    .ROWS    (3),
    .LEVELS  (1),
    .OUTPUTS (2)
  ) u_third (
    .rows   (narrowed_q),
    .result (last)
  );

  // the final add is written out as a prefix network, because synthesis thins a plain sum down to the
  // cycle and the placed wires then take the margin
  wire [35:0] sum;

  fft_prefix_add u_final (
    .left     (last[35:0]),
    .right    (last[71:36]),
    .carry_in (1'b0),
    .sum      (sum)
  );

  always @(posedge clk) begin
    total <= sum;
  end

endmodule
