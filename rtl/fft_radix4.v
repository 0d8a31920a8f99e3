module fft_radix4 (
  input              clk,
  input              rst_n,
  input              wola_start,
  input              wola_buf,
  input              mem_phase,
  input              fold_valid,
  input              fold_half,
  input      [71:0]  fold_data,
  output reg         r4_we,
  output reg [11:0]  r4_bank,
  output reg [31:0]  r4_addr,
  output reg [143:0] r4_data
);

  reg        buffer;
  reg [71:0] first_pair;
  reg [1:0]  group_phase;
  reg [3:0]  residue_15;
  reg [3:0]  residue_13;

  reg               stage_new;
  reg               stage_old;
  reg               stage_even;
  reg signed [19:0] sum_02_i;
  reg signed [19:0] sum_02_q;
  reg signed [19:0] diff_02_i;
  reg signed [19:0] diff_02_q;
  reg signed [19:0] sum_13_i;
  reg signed [19:0] sum_13_q;
  reg signed [19:0] diff_13_i;
  reg signed [19:0] diff_13_q;

  wire signed [19:0] u_i [0:3];
  wire signed [19:0] u_q [0:3];

  wire signed [19:0] even_sum_i;
  wire signed [19:0] even_sum_q;
  wire signed [19:0] even_diff_i;
  wire signed [19:0] even_diff_q;
  wire signed [19:0] odd_sum_i;
  wire signed [19:0] odd_sum_q;
  wire signed [19:0] odd_diff_i;
  wire signed [19:0] odd_diff_q;

  wire signed [20:0] x_i [0:3];
  wire signed [20:0] x_q [0:3];

  wire group_in = fold_valid & fold_half;

  // slot g + 195r has r4 = (g - r) mod 4, so v[a] is quarter (g - a) mod 4: quarters 0 and 2 always pair
  // up, as do 1 and 3, and g mod 4 only picks the pair, the sign of its difference and the rounding term
  wire group_even = !group_phase[0];
  wire swap_02 = group_phase[1];
  wire swap_13 = group_phase[1] ~^ group_phase[0];
  wire signed [19:0] round_02 = group_even ? 20'sd2 : 20'sd0;
  wire signed [19:0] round_13 = group_even ? 20'sd0 : 20'sd2;

  wire signed [19:0] minuend_02_i = swap_02 ? u_i[2] : u_i[0];
  wire signed [19:0] minuend_02_q = swap_02 ? u_q[2] : u_q[0];
  wire signed [19:0] subtrahend_02_i = swap_02 ? u_i[0] : u_i[2];
  wire signed [19:0] subtrahend_02_q = swap_02 ? u_q[0] : u_q[2];
  wire signed [19:0] minuend_13_i = swap_13 ? u_i[3] : u_i[1];
  wire signed [19:0] minuend_13_q = swap_13 ? u_q[3] : u_q[1];
  wire signed [19:0] subtrahend_13_i = swap_13 ? u_i[1] : u_i[3];
  wire signed [19:0] subtrahend_13_q = swap_13 ? u_q[1] : u_q[3];

  // the write leaves in a cycle with mem_phase 0, so it is taken in the cycle before
  wire write_take = (stage_new | stage_old) & mem_phase;

  wire [2:0] bank_base = residue_15[2:0] + residue_13[2:0];
  wire [6:0] addr_base = {2'd0, residue_15, residue_13[3]};

  function [17:0] round_saturate;
    input [18:0] value;
    begin
      if (value[18] != value[17])
        round_saturate = value[18] ? 18'h20000 : 18'h1ffff;
      else
        round_saturate = value[17:0];
    end
  endfunction

  always @(posedge clk) begin
    if (wola_start)
      buffer <= wola_buf;
  end

  always @(posedge clk) begin
    if (fold_valid & !fold_half)
      first_pair <= fold_data;
  end

  assign u_i[0] = {{2{first_pair[17]}}, first_pair[17:0]};
  assign u_q[0] = {{2{first_pair[35]}}, first_pair[35:18]};
  assign u_i[1] = {{2{first_pair[53]}}, first_pair[53:36]};
  assign u_q[1] = {{2{first_pair[71]}}, first_pair[71:54]};
  assign u_i[2] = {{2{fold_data[17]}}, fold_data[17:0]};
  assign u_q[2] = {{2{fold_data[35]}}, fold_data[35:18]};
  assign u_i[3] = {{2{fold_data[53]}}, fold_data[53:36]};
  assign u_q[3] = {{2{fold_data[71]}}, fold_data[71:54]};

  always @(posedge clk) begin
    if (wola_start)
      group_phase <= 2'd0;
    else if (group_in)
      group_phase <= group_phase + 2'd1;
  end

  // first butterflies
  always @(posedge clk) begin
    if (group_in) begin
      stage_even <= group_even;
      sum_02_i <= u_i[0] + u_i[2] + round_02;
      sum_02_q <= u_q[0] + u_q[2] + round_02;
      diff_02_i <= minuend_02_i - subtrahend_02_i + round_02;
      diff_02_q <= minuend_02_q - subtrahend_02_q + round_02;
      sum_13_i <= u_i[1] + u_i[3] + round_13;
      sum_13_q <= u_q[1] + u_q[3] + round_13;
      diff_13_i <= minuend_13_i - subtrahend_13_i + round_13;
      diff_13_q <= minuend_13_q - subtrahend_13_q + round_13;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_new <= 1'b0;
      stage_old <= 1'b0;
      r4_we <= 1'b0;
    end else begin
      stage_new <= group_in;
      stage_old <= stage_new;
      r4_we <= write_take;
    end
  end

  // second butterflies on a = v0 + v2, b = v0 - v2, c = v1 + v3, d = v1 - v3: X1 = b - jd, X3 = b + jd
  assign even_sum_i = stage_even ? sum_02_i : sum_13_i;
  assign even_sum_q = stage_even ? sum_02_q : sum_13_q;
  assign even_diff_i = stage_even ? diff_02_i : diff_13_i;
  assign even_diff_q = stage_even ? diff_02_q : diff_13_q;
  assign odd_sum_i = stage_even ? sum_13_i : sum_02_i;
  assign odd_sum_q = stage_even ? sum_13_q : sum_02_q;
  assign odd_diff_i = stage_even ? diff_13_i : diff_02_i;
  assign odd_diff_q = stage_even ? diff_13_q : diff_02_q;

  assign x_i[0] = {even_sum_i[19], even_sum_i} + {odd_sum_i[19], odd_sum_i};
  assign x_q[0] = {even_sum_q[19], even_sum_q} + {odd_sum_q[19], odd_sum_q};
  assign x_i[1] = {even_diff_i[19], even_diff_i} + {odd_diff_q[19], odd_diff_q};
  assign x_q[1] = {even_diff_q[19], even_diff_q} - {odd_diff_i[19], odd_diff_i};
  assign x_i[2] = {even_sum_i[19], even_sum_i} - {odd_sum_i[19], odd_sum_i};
  assign x_q[2] = {even_sum_q[19], even_sum_q} - {odd_sum_q[19], odd_sum_q};
  assign x_i[3] = {even_diff_i[19], even_diff_i} - {odd_diff_q[19], odd_diff_q};
  assign x_q[3] = {even_diff_q[19], even_diff_q} + {odd_diff_i[19], odd_diff_i};

  // slot of point b: r4 = b, bank (b + r15 + r13) mod 8, address 128 buf + 2(15b + r15) + (r13 >= 8)
  always @(posedge clk) begin
    if (wola_start) begin
      residue_15 <= 4'd0;
      residue_13 <= 4'd0;
    end else if (write_take) begin
      residue_15 <= (residue_15 == 4'd14) ? 4'd0 : residue_15 + 4'd1;
      residue_13 <= (residue_13 == 4'd12) ? 4'd0 : residue_13 + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (write_take) begin
      r4_data[35:0] <= {round_saturate(x_q[0][20:2]), round_saturate(x_i[0][20:2])};
      r4_data[71:36] <= {round_saturate(x_q[1][20:2]), round_saturate(x_i[1][20:2])};
      r4_data[107:72] <= {round_saturate(x_q[2][20:2]), round_saturate(x_i[2][20:2])};
      r4_data[143:108] <= {round_saturate(x_q[3][20:2]), round_saturate(x_i[3][20:2])};
      r4_bank[2:0] <= bank_base;
      r4_bank[5:3] <= bank_base + 3'd1;
      r4_bank[8:6] <= bank_base + 3'd2;
      r4_bank[11:9] <= bank_base + 3'd3;
      r4_addr[7:0] <= {buffer, addr_base};
      r4_addr[15:8] <= {buffer, addr_base + 7'd30};
      r4_addr[23:16] <= {buffer, addr_base + 7'd60};
      r4_addr[31:24] <= {buffer, addr_base + 7'd90};
    end
  end

endmodule
