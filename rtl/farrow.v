module farrow (
  input              clk,
  input              rst_n,
  input              mem_phase,
  input              sel_start,
  output reg         sel_done,
  output reg         state_rd,
  output reg         state_wr,
  output reg [7:0]   state_addr,
  output     [255:0] state_wdata,
  input      [255:0] state_rdata,
  input              state_host_write,
  input      [7:0]   host_addr,
  output             point_fetch,
  output     [9:0]   point_bin,
  input      [17:0]  point_i,
  input      [17:0]  point_q,
  output reg         out_valid,
  output reg [7:0]   out_num,
  output reg [15:0]  out_i,
  output reg [15:0]  out_q
);

  // Channel c is read in a cycle with mem_phase low and written back seven cycles later. The stages below hold
  // one channel for two cycles each and advance at the end of every cycle with mem_phase high.

  reg        issuing;
  reg [7:0]  read_chan;
  reg        reading;

  reg        a_live;
  reg        a_keep;
  reg        a_last;
  reg [7:0]  a_chan;
  reg [9:0]  a_bin;
  reg [23:0] a_step;
  reg [23:0] a_phase;
  reg [35:0] a_x1;
  reg [35:0] a_x2;
  reg [35:0] a_x3;

  reg        b_live;
  reg        b_keep;
  reg        b_last;
  reg [7:0]  b_chan;
  reg [9:0]  b_bin;
  reg [23:0] b_step;
  reg [23:0] b_phase;
  reg [35:0] b_x1;
  reg [35:0] b_x2;
  reg [35:0] b_x3;

  reg        c_emit;
  reg        c_keep;
  reg        c_last;
  reg [7:0]  c_chan;
  reg [9:0]  c_bin;
  reg [23:0] c_step;
  reg [23:0] c_phase;
  reg [15:0] c_mu;
  reg [35:0] c_x1;
  reg [35:0] c_x2;
  reg [35:0] c_x3;

  reg        d_emit;
  reg        d_last;
  reg [7:0]  d_chan;
  reg [15:0] d_mu;
  reg        e_emit;
  reg        e_last;
  reg [7:0]  e_chan;
  reg [15:0] e_mu;
  reg        f_emit;
  reg        f_last;
  reg [7:0]  f_chan;
  reg [15:0] f_mu;
  reg        g_emit;
  reg        g_last;
  reg [7:0]  g_chan;
  reg        done_wait;

  // in-flight host writes
  // A host write to a channel between its read and its write-back clears the keep flag of that channel, so the
  // write-back is dropped and the host's entry stands.
  wire hit_read = state_host_write & (host_addr == read_chan);
  wire hit_a = state_host_write & (host_addr == a_chan);
  wire hit_b = state_host_write & (host_addr == b_chan);
  wire hit_c = state_host_write & (host_addr == c_chan);

  // window control
  wire issue = (issuing | sel_start) & mem_phase;
  wire [7:0] next_chan = read_chan + 8'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      read_chan <= 8'd255;
    end else begin
      if (issue) begin
        read_chan <= next_chan;
        issuing <= (next_chan != 8'd255);
      end else if (sel_start) begin
        issuing <= 1'b1;
      end
    end
  end

  // state memory requests
  always @(posedge clk) begin
    if (!rst_n) begin
      state_rd <= 1'b0;
      state_wr <= 1'b0;
      reading <= 1'b0;
    end else begin
      state_rd <= issue;
      state_wr <= ~mem_phase & c_keep & ~hit_c;
      reading <= state_rd;
    end
  end

  always @(posedge clk) begin
    if (mem_phase)
      state_addr <= next_chan;
    else
      state_addr <= c_chan;
  end

  // stage a, the word read
  always @(posedge clk) begin
    if (!rst_n) begin
      a_live <= 1'b0;
      a_keep <= 1'b0;
      a_last <= 1'b0;
    end else if (mem_phase) begin
      a_live <= reading & state_rdata[31];
      a_keep <= reading & state_rdata[31] & ~hit_read;
      a_last <= reading & (read_chan == 8'd255);
    end else begin
      a_keep <= a_keep & ~hit_a;
    end
  end

  always @(posedge clk) begin
    if (mem_phase) begin
      a_chan <= read_chan;
      a_bin <= state_rdata[9:0];
      a_step <= state_rdata[55:32];
      a_phase <= state_rdata[87:64];
      a_x1 <= state_rdata[131:96];
      a_x2 <= state_rdata[167:132];
      a_x3 <= state_rdata[203:168];
    end
  end

  assign point_fetch = a_live & ~mem_phase;
  assign point_bin = a_bin;

  // stage b
  always @(posedge clk) begin
    if (!rst_n) begin
      b_live <= 1'b0;
      b_keep <= 1'b0;
      b_last <= 1'b0;
    end else if (mem_phase) begin
      b_live <= a_live;
      b_keep <= a_keep & ~hit_a;
      b_last <= a_last;
    end else begin
      b_keep <= b_keep & ~hit_b;
    end
  end

  always @(posedge clk) begin
    if (mem_phase) begin
      b_chan <= a_chan;
      b_bin <= a_bin;
      b_step <= a_step;
      b_phase <= a_phase;
      b_x1 <= a_x1;
      b_x2 <= a_x2;
      b_x3 <= a_x3;
    end
  end

  // phase update
  // a step below 1.0 is taken as 1.0
  wire        b_emits = (b_phase[23:16] == 8'd0);
  wire [23:0] b_advance = (b_step[23:16] == 8'd0) ? 24'h010000 : b_step;
  wire [23:0] b_phase_next = b_phase + (b_emits ? b_advance : 24'd0) - 24'h010000;

  // stage c, written back in the next cycle with mem_phase high
  always @(posedge clk) begin
    if (!rst_n) begin
      c_emit <= 1'b0;
      c_keep <= 1'b0;
      c_last <= 1'b0;
    end else if (mem_phase) begin
      c_emit <= b_live & b_emits;
      c_keep <= b_keep & ~hit_b;
      c_last <= b_last;
    end
  end

  always @(posedge clk) begin
    if (mem_phase) begin
      c_chan <= b_chan;
      c_bin <= b_bin;
      c_step <= b_step;
      c_phase <= b_phase_next;
      c_mu <= b_phase[15:0];
      c_x1 <= b_x1;
      c_x2 <= b_x2;
      c_x3 <= b_x3;
    end
  end

  assign state_wdata = {52'd0, c_x2, c_x1, point_q, point_i, 8'd0, c_phase, 8'd0, c_step, 1'b1, 21'd0, c_bin};

  // stages d to g carry the output through the interpolator
  always @(posedge clk) begin
    if (!rst_n) begin
      d_emit <= 1'b0;
      d_last <= 1'b0;
      e_emit <= 1'b0;
      e_last <= 1'b0;
      f_emit <= 1'b0;
      f_last <= 1'b0;
      g_emit <= 1'b0;
      g_last <= 1'b0;
    end else if (mem_phase) begin
      d_emit <= c_emit;
      d_last <= c_last;
      e_emit <= d_emit;
      e_last <= d_last;
      f_emit <= e_emit;
      f_last <= e_last;
      g_emit <= f_emit;
      g_last <= f_last;
    end
  end

  always @(posedge clk) begin
    if (mem_phase) begin
      d_chan <= c_chan;
      d_mu <= c_mu;
      e_chan <= d_chan;
      e_mu <= d_mu;
      f_chan <= e_chan;
      f_mu <= e_mu;
      g_chan <= f_chan;
    end
  end

  // interpolator
  wire [15:0] horner_result;
  reg  [15:0] hold_i;

  farrow_horner u_horner (
    .clk       (clk),
    .mem_phase (mem_phase),
    .history_1 (c_x1),
    .history_2 (c_x2),
    .history_3 (c_x3),
    .sample_i  (point_i),
    .sample_q  (point_q),
    .mu_first  (d_mu),
    .mu_second (e_mu),
    .mu_third  (f_mu),
    .result    (horner_result)
  );

  // output, I arrives one cycle ahead of Q
  always @(posedge clk) begin
    if (mem_phase) begin
      out_num <= g_chan;
      out_i <= hold_i;
      out_q <= horner_result;
    end else begin
      hold_i <= horner_result;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      done_wait <= 1'b0;
      sel_done <= 1'b0;
    end else begin
      out_valid <= mem_phase & g_emit;
      done_wait <= mem_phase & g_last;
      sel_done <= done_wait;
    end
  end

endmodule
