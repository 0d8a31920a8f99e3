module frame_sched #(
  parameter TAPS = 4
) (
  input             clk,
  input             rst_n,
  input             frame_end,
  input             wola_done,
  input             fft_done,
  input             sel_done,
  output reg        wola_start,
  output reg [9:0]  wola_base,
  output reg        wola_buf,
  output reg        fft_start,
  output reg        fft_buf,
  output reg        sel_start,
  output reg        sel_buf,
  output reg [1:0]  sel_phase,
  output reg        mem_phase,
  output            wola_active,
  output            fft_active,
  output            farrow_active,
  output reg [31:0] frame_count,
  output reg [31:0] early_count,
  output reg        early_toggle
);

  // frame m is eligible once 585(m + 1) >= 780 TAPS
  localparam integer ELIGIBLE = (4 * TAPS + 2) / 3 - 1;
  localparam [2:0] FIRST_ELIGIBLE = ELIGIBLE[2:0];

  // (117(m + 1) - 156 TAPS) mod 1024 for frame 0
  localparam integer BASE = 2048 + 117 - 156 * TAPS;
  localparam [9:0] FIRST_BASE = BASE[9:0];

  // frame_end to wola_start is exactly this plus two cycles
  localparam [3:0] START_DELAY = 14;

  reg [2:0]  frame_index;
  reg [10:0] holdoff;
  reg [9:0]  next_base;
  reg [1:0]  next_phase;
  reg        next_buf;

  reg        pending;
  reg [3:0]  pending_wait;
  reg [9:0]  pending_base;
  reg        pending_buf;
  reg [1:0]  pending_phase;

  reg        wola_busy;
  reg [1:0]  wola_phase;
  reg        fft_wait;
  reg        fft_busy;
  reg [1:0]  fft_phase;
  reg        farrow_busy;

  wire eligible = frame_index == FIRST_ELIGIBLE;
  wire early = frame_end & eligible & (holdoff != 0);
  wire processed = frame_end & eligible & (holdoff == 0);

  wire start_wola = pending & (pending_wait == 0) & !wola_busy & !fft_wait & !fft_busy;
  wire fft_ready = !farrow_busy | sel_done;
  wire fft_request = wola_done | fft_wait;
  wire start_fft = fft_request & fft_ready;

  // frame numbering and the early rule
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_index <= 0;
      holdoff <= 0;
      next_base <= FIRST_BASE;
      next_phase <= 2'd3;
      next_buf <= 0;
      frame_count <= 0;
      early_count <= 0;
      early_toggle <= 0;
    end else begin
      if (frame_end & !eligible)
        frame_index <= frame_index + 1'b1;

      if (processed)
        holdoff <= 11'd1169;
      else if (holdoff != 0)
        holdoff <= holdoff - 1'b1;

      if (frame_end) begin
        next_base <= next_base + 10'd117;
        next_phase <= next_phase + 2'd3;
      end

      if (processed) begin
        next_buf <= !next_buf;
        frame_count <= frame_count + 1'b1;
      end

      if (early) begin
        early_count <= early_count + 1'b1;
        early_toggle <= !early_toggle;
      end
    end
  end

  // frame waiting for its wola window
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 0;
      pending_wait <= 0;
      pending_base <= 0;
      pending_buf <= 0;
      pending_phase <= 0;
    end else begin
      if (processed) begin
        pending <= 1'b1;
        pending_wait <= START_DELAY;
        pending_base <= next_base;
        pending_buf <= next_buf;
        pending_phase <= next_phase;
      end else begin
        if (start_wola)
          pending <= 0;
        if (pending_wait != 0)
          pending_wait <= pending_wait - 1'b1;
      end
    end
  end

  // windows
  always @(posedge clk) begin
    if (!rst_n) begin
      wola_start <= 0;
      wola_base <= 0;
      wola_buf <= 0;
      wola_busy <= 0;
      wola_phase <= 0;
      fft_wait <= 0;
      fft_start <= 0;
      fft_buf <= 0;
      fft_busy <= 0;
      fft_phase <= 0;
      sel_start <= 0;
      sel_buf <= 0;
      sel_phase <= 0;
      farrow_busy <= 0;
      mem_phase <= 0;
    end else begin
      wola_start <= start_wola;
      if (start_wola) begin
        wola_base <= pending_base;
        wola_buf <= pending_buf;
        wola_phase <= pending_phase;
      end
      wola_busy <= start_wola | (wola_busy & !wola_done);

      fft_wait <= fft_request & !fft_ready;
      fft_start <= start_fft;
      if (start_fft) begin
        fft_buf <= wola_buf;
        fft_phase <= wola_phase;
      end
      fft_busy <= start_fft | (fft_busy & !fft_done);

      sel_start <= fft_done;
      if (fft_done) begin
        sel_buf <= fft_buf;
        sel_phase <= fft_phase;
      end
      farrow_busy <= fft_done | (farrow_busy & !sel_done);

      mem_phase <= !mem_phase;
    end
  end

  // gates stay open through the reset so the gated units see it
  assign wola_active = wola_busy | !rst_n;
  assign fft_active = fft_busy | !rst_n;
  assign farrow_active = farrow_busy | !rst_n;

endmodule
