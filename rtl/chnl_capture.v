module chnl_capture (
  input          clk,
  input          rst_n,
  input          rx_valid,
  input  [11:0]  rx_i,
  input  [11:0]  rx_q,
  output         capture_we,
  output [9:0]   capture_word,
  output [119:0] capture_data,
  output reg     frame_end
);

  reg        sample_valid;
  reg [11:0] sample_i;
  reg [11:0] sample_q;
  reg [95:0] lanes;
  reg [2:0]  lane;
  reg [9:0]  word;
  reg [6:0]  frame_word;

  wire word_full = sample_valid & (lane == 3'd4);
  wire frame_full = word_full & (frame_word == 7'd116);

  // input register
  always @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= rx_valid;
  end

  always @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

  // packing of lanes 0 to 3, lane 4 goes out with the word
  always @(posedge clk) begin
    if (sample_valid) begin
      case (lane)
        3'd0: lanes[23:0] <= {sample_q, sample_i};
        3'd1: lanes[47:24] <= {sample_q, sample_i};
        3'd2: lanes[71:48] <= {sample_q, sample_i};
        3'd3: lanes[95:72] <= {sample_q, sample_i};
        default: ;
      endcase
    end
  end

  // sample, word and frame position
  always @(posedge clk) begin
    if (!rst_n) begin
      lane <= 3'd0;
      word <= 10'd0;
      frame_word <= 7'd0;
      frame_end <= 1'b0;
    end else begin
      frame_end <= frame_full;
      if (word_full) begin
        lane <= 3'd0;
        word <= word + 10'd1;
        frame_word <= frame_full ? 7'd0 : frame_word + 7'd1;
      end else if (sample_valid) begin
        lane <= lane + 3'd1;
      end
    end
  end

  assign capture_we = word_full;
  assign capture_word = word;
  assign capture_data = {sample_q, sample_i, lanes};

endmodule
