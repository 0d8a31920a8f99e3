module farrow_horner (
  input             clk,
  input             mem_phase,
  input      [35:0] history_1,
  input      [35:0] history_2,
  input      [35:0] history_3,
  input      [17:0] sample_i,
  input      [17:0] sample_q,
  input      [15:0] mu_first,
  input      [15:0] mu_second,
  input      [15:0] mu_third,
  output     [15:0] result
);

  // One component enters per cycle, I with mem_phase low and Q with mem_phase high. Each product is split at mu
  // bit 8 into two registered partial products. The low eight bits of the lower one meet only zeros in the sum,
  // so they are dropped, and the sum is formed in units of 1/256.

  reg [21:1] p_part2;
  reg [20:0] p_part3;
  reg [18:0] p_diff1;
  reg [17:0] p_base;

  reg [21:0] q_diff2;
  reg [20:0] q_diff3;
  reg [18:0] q_diff1;
  reg [17:0] q_base;

  reg [28:0] m1_high;
  reg [20:0] m1_low;
  reg [21:0] m1_diff2;
  reg [18:0] m1_diff1;
  reg [17:0] m1_base;

  reg [22:0] h2;
  reg [18:0] h2_diff1;
  reg [17:0] h2_base;

  reg [30:0] m2_high;
  reg [22:0] m2_low;
  reg [18:0] m2_diff1;
  reg [17:0] m2_base;

  reg [22:0] h1;
  reg [17:0] h1_base;

  reg [30:0] m3_high;
  reg [22:0] m3_low;
  reg [18:0] m3_offset;

  reg [19:0] scaled;
  reg        quadrature;

  // local copy of mem_phase for the operand selection, which keeps the high-fanout enable off the adder paths
  always @(posedge clk) begin
    quadrature <= ~mem_phase;
  end

  // z-independent part of the differences
  wire [17:0] tap_a = quadrature ? history_3[35:18] : history_3[17:0];
  wire [17:0] tap_b = quadrature ? history_2[35:18] : history_2[17:0];
  wire [17:0] tap_c = quadrature ? history_1[35:18] : history_1[17:0];

  wire [21:0] wide_a = {{4{tap_a[17]}}, tap_a};
  wire [21:0] wide_b = {{4{tap_b[17]}}, tap_b};
  wire [21:0] wide_c = {{4{tap_c[17]}}, tap_c};
  wire [21:0] part2 = (wide_a << 1) - (wide_b << 2) - wide_b + (wide_c << 2);

  // bit 0 of 2a - 5b + 4c is bit 0 of b, which p_base holds already
  always @(posedge clk) begin
    p_part2 <= part2[21:1];
    p_part3 <= (wide_b[20:0] << 1) + wide_b[20:0] - (wide_c[20:0] << 1) - wide_c[20:0] - wide_a[20:0];
    p_diff1 <= wide_c[18:0] - wide_a[18:0];
    p_base <= tap_b;
  end

  // d1, d2 and d3
  wire [17:0] sample = quadrature ? sample_i : sample_q;
  wire [21:0] wide_sample = {{4{sample[17]}}, sample};

  always @(posedge clk) begin
    q_diff2 <= {p_part2, p_base[0]} - wide_sample;
    q_diff3 <= p_part3 + wide_sample[20:0];
    q_diff1 <= p_diff1;
    q_base <= p_base;
  end

  // h2 = d2 + rnd(mu * d3, 16)
  wire signed [8:0]  m1_mu_high = {1'b0, mu_first[15:8]};
  wire signed [8:0]  m1_mu_low = {1'b0, mu_first[7:0]};
  wire signed [20:0] m1_factor = q_diff3;
  wire        [28:0] m1_low_product = m1_mu_low * m1_factor;

  always @(posedge clk) begin
    m1_high <= m1_mu_high * m1_factor;
    m1_low <= m1_low_product[28:8];
    m1_diff2 <= q_diff2;
    m1_diff1 <= q_diff1;
    m1_base <= q_base;
  end

  wire [30:0] m1_sum = {{2{m1_high[28]}}, m1_high} + {{10{m1_low[20]}}, m1_low} + {m1_diff2[21], m1_diff2, 8'h80};

  always @(posedge clk) begin
    h2 <= m1_sum[30:8];
    h2_diff1 <= m1_diff1;
    h2_base <= m1_base;
  end

  // h1 = d1 + rnd(mu * h2, 16)
  wire signed [8:0]  m2_mu_high = {1'b0, mu_second[15:8]};
  wire signed [8:0]  m2_mu_low = {1'b0, mu_second[7:0]};
  wire signed [22:0] m2_factor = h2;
  wire        [30:0] m2_low_product = m2_mu_low * m2_factor;

  always @(posedge clk) begin
    m2_high <= m2_mu_high * m2_factor;
    m2_low <= m2_low_product[30:8];
    m2_diff1 <= h2_diff1;
    m2_base <= h2_base;
  end

  wire [30:0] m2_sum = m2_high + {{8{m2_low[22]}}, m2_low} + {{4{m2_diff1[18]}}, m2_diff1, 8'h80};

  always @(posedge clk) begin
    h1 <= m2_sum[30:8];
    h1_base <= m2_base;
  end

  // y2 = 2b + rnd(mu * h1, 16), then rnd(y2, 3)
  // the 4 of the second rounding joins 2b, so a single shift gives rnd(y2, 3), and b + 2 is kept for 2b + 4
  wire signed [8:0]  m3_mu_high = {1'b0, mu_third[15:8]};
  wire signed [8:0]  m3_mu_low = {1'b0, mu_third[7:0]};
  wire signed [22:0] m3_factor = h1;
  wire        [30:0] m3_low_product = m3_mu_low * m3_factor;

  always @(posedge clk) begin
    m3_high <= m3_mu_high * m3_factor;
    m3_low <= m3_low_product[30:8];
    m3_offset <= {h1_base[17], h1_base} + 19'd2;
  end

  wire [30:0] m3_sum = m3_high + {{8{m3_low[22]}}, m3_low} + {{3{m3_offset[18]}}, m3_offset, 9'h080};

  always @(posedge clk) begin
    scaled <= m3_sum[30:11];
  end

  // sat16
  wire overflow = (scaled[19:15] != {5{scaled[19]}});

  assign result = overflow ? {scaled[19], {15{~scaled[19]}}} : scaled[15:0];

endmodule
