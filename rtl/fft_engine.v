module fft_engine (
  input          clk,
  input          rst_n,
  input          fft_start,
  input          fft_buf,
  output reg     fft_done,
  output         fft_re,
  output  [11:0] fft_rd_bank,
  output  [31:0] fft_rd_addr,
  input  [143:0] fft_rdata,
  output         fft_we,
  output  [11:0] fft_wr_bank,
  output  [31:0] fft_wr_addr,
  output [143:0] fft_wdata
);

  // writes trail reads by 28 cycles, 4 mod 8, so they take the four banks the reads leave free
  localparam READS = 8'd195;
  localparam LATENCY = 8'd28;
  localparam LAST_TICK = 8'd222;

  reg       running;
  reg       radix13;
  reg       buffer;
  reg [7:0] tick;
  reg [3:0] position;
  reg       finish;

  wire last_tick = running && tick == LAST_TICK;
  wire pass_start = (!running && fft_start) || (last_tick && !radix13);
  wire [3:0] last_position = radix13 ? 4'd12 : 4'd14;

  // two passes of 223 cycles, reads in the first 195
  // position runs two cycles ahead in the group period, position 0 being a group's first compute cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      radix13 <= 1'b0;
      buffer <= 1'b0;
      tick <= 8'd0;
      position <= 4'd0;
      finish <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      finish <= last_tick && radix13;
      fft_done <= finish;
      if (!running && fft_start) begin
        running <= 1'b1;
        radix13 <= 1'b0;
        buffer <= fft_buf;
      end else if (last_tick) begin
        running <= !radix13;
        radix13 <= 1'b1;
      end
      if (pass_start) begin
        tick <= 8'd0;
        position <= running ? 4'd10 : 4'd12;
      end else if (running) begin
        tick <= tick + 8'd1;
        position <= (position == last_position) ? 4'd0 : position + 4'd1;
      end
    end
  end

  fft_address #(
    .REORDER (0)
  ) u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (pass_start),
    .enable  (running && tick < READS),
    .radix13 (radix13),
    .buffer  (buffer),
    .valid   (fft_re),
    .bank    (fft_rd_bank),
    .addr    (fft_rd_addr)
  );

  fft_address #(
    .REORDER (1)
  ) u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (pass_start),
    .enable  (running && tick >= LATENCY),
    .radix13 (radix13),
    .buffer  (buffer),
    .valid   (fft_we),
    .bank    (fft_wr_bank),
    .addr    (fft_wr_addr)
  );

  // lane controls, decoded two cycles ahead of their use, and the items three cycles ahead
  reg  [3:0] next_position;
  reg  [3:0] collect_pair_index;
  reg  [2:0] collect_slot_next;
  reg  [3:0] lagging;
  reg  [2:0] pair_next;
  reg [12:0] reorder_next;

  wire [3:0] half = radix13 ? 4'd6 : 4'd7;
  wire       phase_b_next = next_position >= 4'd2 && !next_position[0];
  wire       lagging_b = lagging >= 4'd2 && !lagging[0];

  always @* begin
    next_position = (position == last_position) ? 4'd0 : position + 4'd1;
    collect_pair_index = (next_position <= half) ? next_position : last_position + 4'd1 - next_position;
    if (radix13 || collect_pair_index <= 4'd4)
      collect_slot_next = collect_pair_index[2:0] - 3'd1;
    else if (collect_pair_index == 4'd5)
      collect_slot_next = 3'd6;
    else
      collect_slot_next = collect_pair_index[2:0] - 3'd2;
    lagging = (position >= 4'd3) ? position - 4'd3 : position + last_position - 4'd2;
    pair_next = radix13 ? pair_radix13(next_position) : pair_radix15(next_position);
    reorder_next = radix13 ? reorder_radix13(position) : reorder_radix15(position);
  end

  reg        collect_v0_ahead;
  reg        collect_raw_ahead;
  reg        collect_pair_ahead;
  reg  [2:0] collect_slot_ahead;
  reg        transfer_ahead;
  reg        swap_ahead;
  reg        capture_ahead;
  reg        butterfly_pair_ahead;
  reg        butterfly_zero_ahead;
  reg [12:0] reorder_ahead;
  reg  [2:0] item_pair;
  reg        item_b;
  reg        item_radix13;

  reg        collect_v0;
  reg        collect_raw;
  reg        collect_pair;
  reg        transfer;
  reg        swap;
  reg        capture;
  reg        butterfly_pair;
  reg        butterfly_zero;
  reg        lane_radix13;
  reg [12:0] reorder;

  always @(posedge clk) begin
    collect_v0_ahead <= next_position == 4'd0;
    collect_raw_ahead <= next_position != 4'd0 && next_position <= half;
    collect_pair_ahead <= next_position > half;
    collect_slot_ahead <= collect_slot_next;
    transfer_ahead <= position == last_position;
    swap_ahead <= position != 4'd0 && position != last_position;
    capture_ahead <= !lagging_b;
    butterfly_pair_ahead <= lagging_b;
    butterfly_zero_ahead <= position == 4'd4;
    reorder_ahead <= reorder_next;
    item_pair <= pair_next;
    item_b <= phase_b_next;
    item_radix13 <= radix13;
  end

  always @(posedge clk) begin
    collect_v0 <= collect_v0_ahead;
    collect_raw <= collect_raw_ahead;
    collect_pair <= collect_pair_ahead;
    transfer <= transfer_ahead;
    swap <= swap_ahead;
    capture <= capture_ahead;
    butterfly_pair <= butterfly_pair_ahead;
    butterfly_zero <= butterfly_zero_ahead;
    lane_radix13 <= item_radix13;
    reorder <= reorder_ahead;
  end

  // constants for the cycle after next
  wire [125:0] booth_ahead;
  wire  [35:0] correction_ahead;
  wire   [3:0] fixed_mode_ahead;
  wire         v0_enable_ahead;

  fft_coeff u_coeff (
    .clk        (clk),
    .radix13    (item_radix13),
    .pair       (item_pair),
    .phase_b    (item_b),
    .booth      (booth_ahead),
    .correction (correction_ahead),
    .fixed_mode (fixed_mode_ahead),
    .v0_enable  (v0_enable_ahead)
  );

  reg [35:0] correction;

  always @(posedge clk) begin
    correction <= correction_ahead;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      // each lane gets its own copy of the constants and of the collect slot, which drive hundreds of pins
      // inside the lane; the correction word drives two rows a lane and is shared
      reg [125:0] booth;
      reg   [3:0] fixed_mode;
      reg         v0_enable;
      reg   [2:0] collect_slot;

      always @(posedge clk) begin
        booth <= booth_ahead;
        fixed_mode <= fixed_mode_ahead;
        v0_enable <= v0_enable_ahead;
        collect_slot <= collect_slot_ahead;
      end

      fft_lane u_lane (
        .clk              (clk),
        .point            (fft_rdata[36*lane +: 36]),
        .collect_v0       (collect_v0),
        .collect_raw      (collect_raw),
        .collect_pair     (collect_pair),
        .collect_slot     (collect_slot),
        .transfer         (transfer),
        .swap             (swap),
        .booth            (booth),
        .correction       (correction),
        .fixed_mode       (fixed_mode),
        .v0_enable        (v0_enable),
        .capture          (capture),
        .butterfly_pair   (butterfly_pair),
        .butterfly_zero   (butterfly_zero),
        .radix13          (lane_radix13),
        .store_sum        (reorder[12]),
        .store_sum_entry  (reorder[11:9]),
        .store_diff       (reorder[8]),
        .store_diff_entry (reorder[7:5]),
        .out_source       (reorder[4:3]),
        .out_entry        (reorder[2:0]),
        .result           (fft_wdata[36*lane +: 36])
      );
    end
  endgenerate

  // pair computed at each position: pair 0 first, then each pair in an A and a B cycle
  function [2:0] pair_radix15;
    input [3:0] step;
    begin
      case (step)
        4'd1, 4'd2:   pair_radix15 = 3'd1;
        4'd3, 4'd4:   pair_radix15 = 3'd2;
        4'd5, 4'd6:   pair_radix15 = 3'd3;
        4'd7, 4'd8:   pair_radix15 = 3'd6;
        4'd9, 4'd10:  pair_radix15 = 3'd7;
        4'd11, 4'd12: pair_radix15 = 3'd4;
        4'd13, 4'd14: pair_radix15 = 3'd5;
        default:      pair_radix15 = 3'd0;
      endcase
    end
  endfunction

  function [2:0] pair_radix13;
    input [3:0] step;
    begin
      case (step)
        4'd1, 4'd2:   pair_radix13 = 3'd3;
        4'd3, 4'd4:   pair_radix13 = 3'd1;
        4'd5, 4'd6:   pair_radix13 = 3'd2;
        4'd7, 4'd8:   pair_radix13 = 3'd4;
        4'd9, 4'd10:  pair_radix13 = 3'd5;
        4'd11, 4'd12: pair_radix13 = 3'd6;
        default:      pair_radix13 = 3'd0;
      endcase
    end
  endfunction

  // result stores and output source: {sum store, entry, diff store, entry, source, entry}
  function [12:0] reorder_radix15;
    input [3:0] step;
    begin
      case (step)
        4'd0:    reorder_radix15 = {1'b0, 3'd0, 1'b1, 3'd2, 2'd1, 3'd0};
        4'd1:    reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd2:    reorder_radix15 = {1'b1, 3'd1, 1'b1, 3'd2, 2'd0, 3'd1};
        4'd3:    reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd2, 3'd0};
        4'd4:    reorder_radix15 = {1'b1, 3'd2, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd5:    reorder_radix15 = {1'b1, 3'd1, 1'b0, 3'd0, 2'd0, 3'd1};
        4'd6:    reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd7:    reorder_radix15 = {1'b1, 3'd2, 1'b1, 3'd0, 2'd0, 3'd0};
        4'd8:    reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd1};
        4'd9:    reorder_radix15 = {1'b1, 3'd2, 1'b1, 3'd1, 2'd0, 3'd2};
        4'd10:   reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd11:   reorder_radix15 = {1'b0, 3'd0, 1'b1, 3'd2, 2'd1, 3'd0};
        4'd12:   reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd13:   reorder_radix15 = {1'b1, 3'd2, 1'b1, 3'd1, 2'd0, 3'd1};
        default: reorder_radix15 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
      endcase
    end
  endfunction

  function [12:0] reorder_radix13;
    input [3:0] step;
    begin
      case (step)
        4'd0:    reorder_radix13 = {1'b1, 3'd4, 1'b1, 3'd3, 2'd0, 3'd3};
        4'd1:    reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd4};
        4'd2:    reorder_radix13 = {1'b0, 3'd0, 1'b1, 3'd4, 2'd1, 3'd0};
        4'd3:    reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd1, 3'd0};
        4'd4:    reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd2, 3'd0};
        4'd5:    reorder_radix13 = {1'b1, 3'd4, 1'b0, 3'd0, 2'd0, 3'd4};
        4'd6:    reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd3};
        4'd7:    reorder_radix13 = {1'b1, 3'd3, 1'b1, 3'd0, 2'd0, 3'd0};
        4'd8:    reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd2};
        4'd9:    reorder_radix13 = {1'b1, 3'd2, 1'b1, 3'd1, 2'd0, 3'd1};
        4'd10:   reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd4};
        4'd11:   reorder_radix13 = {1'b1, 3'd4, 1'b1, 3'd2, 2'd0, 3'd2};
        default: reorder_radix13 = {1'b0, 3'd0, 1'b0, 3'd0, 2'd0, 3'd4};
      endcase
    end
  endfunction

endmodule
