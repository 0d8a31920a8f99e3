module bin_select (
  input             clk,
  input             rst_n,
  input             sel_start,
  input             sel_buf,
  input      [1:0]  sel_phase,
  input             point_fetch,
  input      [9:0]  point_bin,
  output reg        sel_re,
  output reg [2:0]  sel_bank,
  output reg [7:0]  sel_addr,
  input      [35:0] sel_rdata,
  output reg [17:0] point_i,
  output reg [17:0] point_q
);

  reg       frame_buf;
  reg [1:0] frame_phase;
  reg       wait_1;
  reg       wait_2;
  reg       wait_3;
  reg [1:0] turn_0;
  reg [1:0] turn_1;
  reg [1:0] turn_2;
  reg [1:0] turn_3;

  // buffer and phase of the window
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_buf <= 1'b0;
      frame_phase <= 2'd0;
    end else if (sel_start) begin
      frame_buf <= sel_buf;
      frame_phase <= sel_phase;
    end
  end

  // residues of the bin
  // 780 is a multiple of 4, 13 and 15, so a bin above 779 needs no subtraction
  // nibbles are folded with 16 = 1 mod 15, 16 = 3 mod 13 and 256 = 9 mod 13, and adding 16 - N in four bits
  // takes N off
  wire [5:0] sum15 = {2'd0, point_bin[3:0]} + {2'd0, point_bin[7:4]} + {4'd0, point_bin[9:8]};
  wire [4:0] fold15 = {1'b0, sum15[3:0]} + {3'd0, sum15[5:4]};
  wire [3:0] mod15 = fold15[3:0] + {3'd0, fold15 >= 5'd15};

  wire [6:0] sum13 = {3'd0, point_bin[3:0]} + {2'd0, point_bin[7:4], 1'b0} + {3'd0, point_bin[7:4]}
                   + {2'd0, point_bin[9:8], 3'd0} + {5'd0, point_bin[9:8]};
  wire [4:0] fold13 = {1'b0, sum13[3:0]} + {1'b0, sum13[6:4], 1'b0} + {2'd0, sum13[6:4]};
  wire [3:0] wrap13 = (fold13 >= 5'd26) ? 4'd6 : (fold13 >= 5'd13) ? 4'd3 : 4'd0;
  wire [3:0] mod13 = fold13[3:0] + wrap13;

  // 13k mod 15 is -2k mod 15, a rotation and inversion in four bits
  wire [3:0] res15 = (mod15 == 4'd0) ? 4'd0 : ~{mod15[2:0], mod15[3]};

  wire [5:0] five13 = {mod13, 2'd0} + {2'd0, mod13};
  wire [4:0] fold5 = {1'b0, five13[3:0]} + {2'd0, five13[5:4], 1'b0} + {3'd0, five13[5:4]};
  wire [3:0] res13 = fold5[3:0] + ((fold5 >= 5'd13) ? 4'd3 : 4'd0);

  wire [1:0] res4 = 2'd0 - point_bin[1:0];

  // slot address in the FFT memory
  wire [2:0] bank = {1'b0, res4} + res15[2:0] + res13[2:0];
  wire [5:0] row = {res4, 4'd0} - {4'd0, res4} + {2'd0, res15};
  wire [1:0] turn = point_bin[1:0] * frame_phase;

  always @(posedge clk) begin
    if (!rst_n)
      sel_re <= 1'b0;
    else
      sel_re <= point_fetch;
  end

  always @(posedge clk) begin
    if (point_fetch) begin
      sel_bank <= bank;
      sel_addr <= {frame_buf, row, res13[3]};
      turn_0 <= turn;
    end
  end

  // correction delay, matched to the read latency
  always @(posedge clk) begin
    if (!rst_n) begin
      wait_1 <= 1'b0;
      wait_2 <= 1'b0;
      wait_3 <= 1'b0;
    end else begin
      wait_1 <= sel_re;
      wait_2 <= wait_1;
      wait_3 <= wait_2;
    end
  end

  always @(posedge clk) begin
    turn_1 <= turn_0;
    turn_2 <= turn_1;
    turn_3 <= turn_2;
  end

  // phase correction by (-j)^e
  // negation saturates, so -131072 becomes +131071
  wire [17:0] read_i = sel_rdata[17:0];
  wire [17:0] read_q = sel_rdata[35:18];
  wire [17:0] minus_i = ~read_i + {17'd0, read_i != 18'h20000};
  wire [17:0] minus_q = ~read_q + {17'd0, read_q != 18'h20000};

  always @(posedge clk) begin
    if (wait_3) begin
      case (turn_3)
        2'd0: begin
          point_i <= read_i;
          point_q <= read_q;
        end
        2'd1: begin
          point_i <= read_q;
          point_q <= minus_i;
        end
        2'd2: begin
          point_i <= minus_i;
          point_q <= minus_q;
        end
        default: begin
          point_i <= minus_q;
          point_q <= read_i;
        end
      endcase
    end
  end

endmodule
