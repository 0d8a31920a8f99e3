module wola_mac #(
  // the lowest sum bit that is kept: the last tap keeps bits 29 to 11 alone, which are all that the fold reads
  parameter LOW = 0
) (
  input               clk,
  input        [11:0] sample,
  input        [15:0] coef,
  input        [29:0] sum_in,
  output reg [29:LOW] sum_out
);

  wire signed [5:0]  sample_high = sample[11:6];
  wire signed [6:0]  sample_low = {1'b0, sample[5:0]};
  wire signed [15:0] coef_signed = coef;

  reg signed [21:0] product_high;
  reg signed [21:0] product_low;

  // the product is split on the sample so that each half fits a cycle
  always @(posedge clk) begin
    product_high <= sample_high * coef_signed;
    product_low <= sample_low * coef_signed;
  end

  // bits below LOW are only added for their carry
  wire [29:0] sum = sum_in + {{2{product_high[21]}}, product_high, 6'd0} + {{8{product_low[21]}}, product_low};

  always @(posedge clk) begin
    sum_out <= sum[29:LOW];
  end

endmodule
