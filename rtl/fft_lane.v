module fft_lane (
  input              clk,
  input       [35:0] point,
  input              collect_v0,
  input              collect_raw,
  input              collect_pair,
  input        [2:0] collect_slot,
  input              transfer,
  input              swap,
  input      [125:0] booth,
  input       [35:0] correction,
  input        [3:0] fixed_mode,
  input              v0_enable,
  input              capture,
  input              butterfly_pair,
  input              butterfly_zero,
  input              radix13,
  input              store_sum,
  input        [2:0] store_sum_entry,
  input              store_diff,
  input        [2:0] store_diff_entry,
  input        [1:0] out_source,
  input        [2:0] out_entry,
  output reg  [35:0] result
);

  localparam SOURCE_ENTRY = 2'd0;
  localparam SOURCE_SUM = 2'd1;

  reg [35:0] v0_collect;
  reg [18:0] collect_sum_i [0:6];
  reg [18:0] collect_sum_q [0:6];
  reg [18:0] collect_diff_i [0:6];
  reg [18:0] collect_diff_q [0:6];
  reg [35:0] v0_compute;
  reg [18:0] operand_i [0:6];
  reg [18:0] operand_q [0:6];
  reg [18:0] spare_i [0:6];
  reg [18:0] spare_q [0:6];
  reg [35:0] a_i;
  reg [35:0] a_q;
  reg [35:0] sum_point;
  reg [35:0] diff_point;
  reg [35:0] entry [0:4];

  wire [18:0] point_i = {point[17], point[17:0]};
  wire [18:0] point_q = {point[35], point[35:18]};
  reg  [18:0] raw_i;
  reg  [18:0] raw_q;

  // slot 7 never collects (it comes with collect_v0 alone), so it reads slot 6 and no read passes the end of the
  // seven slots
  always @* begin
    case (collect_slot)
      3'd0: begin
        raw_i = collect_sum_i[0];
        raw_q = collect_sum_q[0];
      end
      3'd1: begin
        raw_i = collect_sum_i[1];
        raw_q = collect_sum_q[1];
      end
      3'd2: begin
        raw_i = collect_sum_i[2];
        raw_q = collect_sum_q[2];
      end
      3'd3: begin
        raw_i = collect_sum_i[3];
        raw_q = collect_sum_q[3];
      end
      3'd4: begin
        raw_i = collect_sum_i[4];
        raw_q = collect_sum_q[4];
      end
      3'd5: begin
        raw_i = collect_sum_i[5];
        raw_q = collect_sum_q[5];
      end
      default: begin
        raw_i = collect_sum_i[6];
        raw_q = collect_sum_q[6];
      end
    endcase
  end

  // collect: v0, then the first half raw, then pair sums and differences
  // the q difference is taken the other way round, so that the i multiplier of the B cycle sees -d_q and
  // shares its constants with the q multiplier
  // each slot is written by its own number, so a slot number past the end writes nothing
  integer c;
  always @(posedge clk) begin
    if (collect_v0)
      v0_collect <= point;
    for (c = 0; c < 7; c = c + 1) begin
      if (collect_slot == c) begin
        if (collect_raw) begin
          collect_sum_i[c] <= point_i;
          collect_sum_q[c] <= point_q;
        end
        if (collect_pair) begin
          collect_sum_i[c] <= raw_i + point_i;
          collect_sum_q[c] <= raw_q + point_q;
          collect_diff_i[c] <= raw_i - point_i;
          collect_diff_q[c] <= point_q - raw_q;
        end
      end
    end
  end

  // compute operands: sums for the A cycle, swapped with differences for the B cycle
  integer s;
  always @(posedge clk) begin
    if (transfer)
      v0_compute <= v0_collect;
    for (s = 0; s < 7; s = s + 1) begin
      if (transfer) begin
        operand_i[s] <= collect_sum_i[s];
        operand_q[s] <= collect_sum_q[s];
        spare_i[s] <= collect_diff_q[s];
        spare_q[s] <= collect_diff_i[s];
      end else if (swap) begin
        operand_i[s] <= spare_i[s];
        operand_q[s] <= spare_q[s];
        spare_i[s] <= operand_i[s];
        spare_q[s] <= operand_q[s];
      end
    end
  end

  // multiply-accumulate trees
  wire [35:0] total_i;
  wire [35:0] total_q;

  fft_mac u_mac_i (
    .clk           (clk),
    .operands      ({operand_i[5], operand_i[4], operand_i[3], operand_i[2], operand_i[1], operand_i[0]}),
    .fixed_operand (operand_i[6]),
    .v0            (v0_compute[17:0]),
    .v0_enable     (v0_enable),
    .booth         (booth),
    .correction    (correction),
    .fixed_mode    (fixed_mode),
    .total         (total_i)
  );

  fft_mac u_mac_q (
    .clk           (clk),
    .operands      ({operand_q[5], operand_q[4], operand_q[3], operand_q[2], operand_q[1], operand_q[0]}),
    .fixed_operand (operand_q[6]),
    .v0            (v0_compute[35:18]),
    .v0_enable     (v0_enable),
    .booth         (booth),
    .correction    (correction),
    .fixed_mode    (fixed_mode),
    .total         (total_q)
  );

  always @(posedge clk) begin
    if (capture) begin
      a_i <= total_i;
      a_q <= total_q;
    end
  end

  // output pair
  wire [17:0] sum_i;
  wire [17:0] sum_q;
  wire [17:0] diff_i;
  wire [17:0] diff_q;

  fft_butterfly u_butterfly_i (
    .a        (a_i),
    .b        (total_i),
    .b_enable (butterfly_pair),
    .radix13  (radix13),
    .sum      (sum_i),
    .diff     (diff_i)
  );

  fft_butterfly u_butterfly_q (
    .a        (a_q),
    .b        (total_q),
    .b_enable (butterfly_pair),
    .radix13  (radix13),
    .sum      (sum_q),
    .diff     (diff_q)
  );

  always @(posedge clk) begin
    if (butterfly_pair || butterfly_zero)
      sum_point <= {sum_q, sum_i};
    if (butterfly_pair)
      diff_point <= {diff_q, diff_i};
  end

  // reorder into the write order; each entry is written by its own number, so a number past the end writes
  // nothing
  integer n;
  always @(posedge clk) begin
    for (n = 0; n < 5; n = n + 1) begin
      if (store_sum && store_sum_entry == n)
        entry[n] <= sum_point;
      if (store_diff && store_diff_entry == n)
        entry[n] <= diff_point;
    end
  end

  // the schedule reads entries 0 to 4 alone; numbers 5 to 7 read entry 4, so no read passes the end
  reg [35:0] out_point;

  always @* begin
    case (out_entry)
      3'd0:    out_point = entry[0];
      3'd1:    out_point = entry[1];
      3'd2:    out_point = entry[2];
      3'd3:    out_point = entry[3];
      default: out_point = entry[4];
    endcase
  end

  always @(posedge clk) begin
    if (out_source == SOURCE_ENTRY)
      result <= out_point;
    else if (out_source == SOURCE_SUM)
      result <= sum_point;
    else
      result <= diff_point;
  end

endmodule
