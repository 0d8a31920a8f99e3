module wola #(
  parameter TAPS = 4
) (
  input                 clk,
  input                 rst_n,
  input                 wola_start,
  input  [9:0]          wola_base,
  output reg            wola_done,
  output reg            stream_read,
  output reg [9:0]      stream_word,
  output [2:0]          stream_tap,
  input  [480*TAPS-1:0] stream_data,
  output reg            coef_read,
  output reg [7:0]      coef_addr,
  input  [255:0]        coef_rdata,
  output                fold_valid,
  output                fold_half,
  output reg [71:0]     fold_data
);

  // a cycle takes 2 TAPS taps of the coefficient stream, at an offset that moves in steps of OFFSET_UNIT taps
  localparam integer OFFSET_UNIT = (TAPS % 4 == 0) ? 8 : (TAPS % 2 == 0) ? 4 : 2;
  localparam integer OFFSET_BITS = (OFFSET_UNIT == 8) ? 1 : (OFFSET_UNIT == 4) ? 2 : 3;
  localparam integer OFFSET_STEP = 2 * TAPS / OFFSET_UNIT;

  localparam integer OFFSET_SPAN = 16 / OFFSET_UNIT;
  localparam [OFFSET_BITS:0] OFFSET_INCREMENT = OFFSET_STEP[OFFSET_BITS:0];

  localparam [3:0] TAP_COUNT = TAPS[3:0];

  // the last radix-4 write leaves by cycle 399 + TAPS
  localparam integer DONE_CYCLE = 399 + TAPS;
  localparam [8:0] DONE_TICK = DONE_CYCLE[8:0];

  integer k;
  integer e;

  reg       busy;
  reg [8:0] tick;

  reg       read_active;
  reg [3:0] read_phase;
  reg [5:0] read_row;
  reg [9:0] row_word;

  reg                   lead_active;
  reg [8:0]             lead_count;
  reg [OFFSET_BITS-1:0] lead_offset;
  reg [OFFSET_BITS-1:0] middle_offset;
  reg [OFFSET_BITS-1:0] take_offset;
  reg                   coef_load;
  reg [255:0]           coef_low;
  reg [255:0]           coef_high;

  reg [1:0] base_bank;
  reg       item_valid;
  reg       item_half;
  reg [2:0] item_lane;
  reg [1:0] item_bank;
  reg [7:0] item_group;

  reg [TAPS+2:0] valid_pipe;
  reg [TAPS+2:0] half_pipe;
  reg [6:0]      select_pipe [0:TAPS-2];

  wire [1:0]      item_first = item_bank - {item_half, 1'b0};
  wire [7*TAPS-1:0] tap_select;
  // the sums that each tap passes to the next, and the last tap's sums, of which the fold reads bits 29 to 11
  wire [120*TAPS-121:0] chain_sum;
  wire [75:0]           fold_sum;

  wire tick_lead = busy & (tick == 9'd1);
  wire tick_item = busy & (tick == 9'd3);
  wire tick_done = busy & (tick == DONE_TICK);

  wire       read_wrap = read_phase == 4'd9;
  wire       read_end = read_wrap & (read_row == 6'd38);
  wire [3:0] read_phase_next = read_wrap ? 4'd0 : read_phase + 4'd1;

  wire [OFFSET_BITS:0] lead_sum = {1'b0, lead_offset} + OFFSET_INCREMENT;
  wire                 lead_read = lead_active & lead_sum[OFFSET_BITS];

  reg [32*TAPS-1:0] coef_window;
  reg [4:0]         position;

  function [23:0] lane_sample;
    input [119:0] word;
    input [2:0]   lane;
    begin
      case (lane)
        3'd0: lane_sample = word[23:0];
        3'd1: lane_sample = word[47:24];
        3'd2: lane_sample = word[71:48];
        3'd3: lane_sample = word[95:72];
        default: lane_sample = word[119:96];
      endcase
    end
  endfunction

  function [15:0] coef_entry;
    input [511:0] pair;
    input [4:0]   entry;
    begin
      coef_entry = pair[16*entry+:16];
    end
  endfunction

  function [17:0] saturate;
    input [18:0] value;
    begin
      if (value[18] != value[17])
        saturate = value[18] ? 18'h20000 : 18'h1ffff;
      else
        saturate = value[17:0];
    end
  endfunction

  // window
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wola_done <= 1'b0;
    end else begin
      wola_done <= tick_done;
      if (wola_start)
        busy <= 1'b1;
      else if (tick_done)
        busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (wola_start)
      tick <= 9'd1;
    else
      tick <= tick + 9'd1;
  end

  // delay-line reads: tap t of row j in cycle 1 + 10j + t
  always @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      stream_read <= 1'b0;
    end else if (wola_start) begin
      read_active <= 1'b1;
      stream_read <= 1'b1;
    end else begin
      if (read_end)
        read_active <= 1'b0;
      stream_read <= read_active & !read_end & (read_phase_next < TAP_COUNT);
    end
  end

  always @(posedge clk) begin
    if (wola_start) begin
      read_phase <= 4'd0;
      read_row <= 6'd0;
      row_word <= wola_base;
      stream_word <= wola_base;
    end else begin
      read_phase <= read_phase_next;
      if (read_wrap) begin
        read_row <= read_row + 6'd1;
        row_word <= row_word + 10'd1;
        stream_word <= row_word + 10'd1;
      end else begin
        stream_word <= stream_word + 10'd156;
      end
    end
  end

  assign stream_tap = read_phase[2:0];

  // coefficient reads: words 0 and 1 first, then one read ahead of every word boundary
  always @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      coef_read <= 1'b0;
      coef_load <= 1'b0;
    end else begin
      if (tick_lead)
        lead_active <= 1'b1;
      else if (lead_count == 9'd388)
        lead_active <= 1'b0;
      coef_read <= wola_start | tick_lead | lead_read;
      coef_load <= coef_read;
    end
  end

  always @(posedge clk) begin
    if (wola_start)
      coef_addr <= 8'd0;
    else if (tick_lead | lead_read)
      coef_addr <= coef_addr + 8'd1;
  end

  always @(posedge clk) begin
    if (tick_lead) begin
      lead_count <= 9'd0;
      lead_offset <= {OFFSET_BITS{1'b0}};
    end else begin
      lead_count <= lead_count + 9'd1;
      lead_offset <= lead_sum[OFFSET_BITS-1:0];
    end
    middle_offset <= lead_offset;
    take_offset <= middle_offset;
  end

  always @(posedge clk) begin
    if (coef_load) begin
      coef_low <= coef_high;
      coef_high <= coef_rdata;
    end
  end

  // the taps of a cycle, from word k (low) and word k + 1 (high)
  always @(*) begin
    coef_window = {(32*TAPS){1'b0}};
    position = 5'd0;
    for (k = 0; k < OFFSET_SPAN; k = k + 1) begin
      if (take_offset == k[OFFSET_BITS-1:0]) begin
        for (e = 0; e < 2 * TAPS; e = e + 1) begin
          position = OFFSET_UNIT[4:0] * k[4:0] + e[4:0];
          coef_window[16*e+:16] = coef_entry({coef_high, coef_low}, position);
        end
      end
    end
  end

  // items: group g, half h in cycle 4 + 2g + h for tap 0
  always @(posedge clk) begin
    if (!rst_n)
      item_valid <= 1'b0;
    else if (tick_item)
      item_valid <= 1'b1;
    else if (item_half & (item_group == 8'd194))
      item_valid <= 1'b0;
  end

  // quarter r of row j lies in bank (wola_base + j - r) mod 4
  always @(posedge clk) begin
    if (wola_start)
      base_bank <= wola_base[1:0];
  end

  always @(posedge clk) begin
    if (tick_item) begin
      item_half <= 1'b0;
      item_lane <= 3'd0;
      item_bank <= base_bank;
      item_group <= 8'd0;
    end else begin
      item_half <= !item_half;
      if (item_half) begin
        item_lane <= (item_lane == 3'd4) ? 3'd0 : item_lane + 3'd1;
        item_group <= item_group + 8'd1;
        if (item_lane == 3'd4)
          item_bank <= item_bank + 2'd1;
      end
    end
  end

  // tap t runs t cycles behind tap 0, so the delay line loads the four words of one tap a cycle
  always @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= {(TAPS+3){1'b0}};
    else
      valid_pipe <= {valid_pipe[TAPS+1:0], item_valid};
  end

  always @(posedge clk) begin
    half_pipe <= {half_pipe[TAPS+1:0], item_half};
    select_pipe[0] <= tap_select[6:0];
    for (k = 1; k < TAPS - 1; k = k + 1)
      select_pipe[k] <= select_pipe[k-1];
  end

  // lane, bank of the first output and bank of the second output
  assign tap_select[6:0] = {item_lane, item_first, item_first - 2'd1};

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : g_tap
      integer d;

      reg [47:0] operand;
      reg [31:0] coef_delay [0:t];

      wire [2:0] lane = tap_select[7*t+6:7*t+4];
      wire [1:0] first_bank = tap_select[7*t+3:7*t+2];
      wire [1:0] second_bank = tap_select[7*t+1:7*t];
      wire [23:0] bank_sample [0:3];

      wire [119:0] sum_in;

      // the last tap computes only the sum bits that the fold reads
      localparam integer LOW = (t == TAPS - 1) ? 11 : 0;

      wire [29:LOW] sum_first_i;
      wire [29:LOW] sum_first_q;
      wire [29:LOW] sum_second_i;
      wire [29:LOW] sum_second_q;

      if (t > 0) begin : g_select
        assign tap_select[7*t+6:7*t] = select_pipe[t-1];
      end

      if (t == 0) begin : g_round
        assign sum_in = {4{30'd1024}};
      end else begin : g_chain
        assign sum_in = chain_sum[120*t-1:120*(t-1)];
      end

      if (t < TAPS - 1) begin : g_pass
        assign chain_sum[120*t+119:120*t] = {sum_second_q, sum_second_i, sum_first_q, sum_first_i};
      end else begin : g_fold
        assign fold_sum = {sum_second_q, sum_second_i, sum_first_q, sum_first_i};
      end

      // operands: quarters 0 and 1 in the first cycle of a group, 2 and 3 in the second
      assign bank_sample[0] = lane_sample(stream_data[480*t+119:480*t], lane);
      assign bank_sample[1] = lane_sample(stream_data[480*t+239:480*t+120], lane);
      assign bank_sample[2] = lane_sample(stream_data[480*t+359:480*t+240], lane);
      assign bank_sample[3] = lane_sample(stream_data[480*t+479:480*t+360], lane);

      always @(posedge clk) begin
        operand[23:0] <= bank_sample[first_bank];
        operand[47:24] <= bank_sample[second_bank];
      end

      always @(posedge clk) begin
        coef_delay[0] <= {coef_window[16*(TAPS+t)+15:16*(TAPS+t)], coef_window[16*t+15:16*t]};
        for (d = 1; d <= t; d = d + 1)
          coef_delay[d] <= coef_delay[d-1];
      end

      wola_mac #(
        .LOW     (LOW)
      ) u_first_i (
        .clk     (clk),
        .sample  (operand[11:0]),
        .coef    (coef_delay[t][15:0]),
        .sum_in  (sum_in[29:0]),
        .sum_out (sum_first_i)
      );

      wola_mac #(
        .LOW     (LOW)
      ) u_first_q (
        .clk     (clk),
        .sample  (operand[23:12]),
        .coef    (coef_delay[t][15:0]),
        .sum_in  (sum_in[59:30]),
        .sum_out (sum_first_q)
      );

      wola_mac #(
        .LOW     (LOW)
      ) u_second_i (
        .clk     (clk),
        .sample  (operand[35:24]),
        .coef    (coef_delay[t][31:16]),
        .sum_in  (sum_in[89:60]),
        .sum_out (sum_second_i)
      );

      wola_mac #(
        .LOW     (LOW)
      ) u_second_q (
        .clk     (clk),
        .sample  (operand[47:36]),
        .coef    (coef_delay[t][31:16]),
        .sum_in  (sum_in[119:90]),
        .sum_out (sum_second_q)
      );
    end
  endgenerate

  // fold outputs, rounded by the constant that tap 0 adds
  always @(posedge clk) begin
    fold_data[17:0] <= saturate(fold_sum[18:0]);
    fold_data[35:18] <= saturate(fold_sum[37:19]);
    fold_data[53:36] <= saturate(fold_sum[56:38]);
    fold_data[71:54] <= saturate(fold_sum[75:57]);
  end

  assign fold_valid = valid_pipe[TAPS+2];
  assign fold_half = half_pipe[TAPS+2];

endmodule
