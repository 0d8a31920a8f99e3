module colobus_chnl #(
  parameter TAPS = 3
) (
  input         dsp_clk,
  input         hclk,
  input         dsp_rst_n,
  input         hresetn,

  input         rx_valid,
  input  [11:0] rx_i,
  input  [11:0] rx_q,

  output        ch_valid,
  output [15:0] ch_i,
  output [15:0] ch_q,
  output [7:0]  ch_num,

  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output        hreadyout,
  output        hresp,
  output [31:0] hrdata,
  output        irq,

  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // resets and gated clocks
  wire dsp_rst_n_sync;
  wire host_reset;
  wire wola_clk;
  wire fft_clk;
  wire farrow_clk;

  // frame control
  wire        frame_end;
  wire        wola_start;
  wire [9:0]  wola_base;
  wire        wola_buf;
  wire        wola_done;
  wire        fft_start;
  wire        fft_buf;
  wire        fft_done;
  wire        sel_start;
  wire        sel_buf;
  wire [1:0]  sel_phase;
  wire        sel_done;
  wire        mem_phase;
  wire        wola_active;
  wire        fft_active;
  wire        farrow_active;

  // radix-4 writes
  wire         r4_we;
  wire [11:0]  r4_bank;
  wire [31:0]  r4_addr;
  wire [143:0] r4_data;

  // engine reads and writes
  wire         fft_re;
  wire [11:0]  fft_rd_bank;
  wire [31:0]  fft_rd_addr;
  wire [143:0] fft_rdata;
  wire         fft_we;
  wire [11:0]  fft_wr_bank;
  wire [31:0]  fft_wr_addr;
  wire [143:0] fft_wdata;

  // selection reads
  wire        sel_re;
  wire [2:0]  sel_bank;
  wire [7:0]  sel_addr;
  wire [35:0] sel_rdata;

  // host ports
  wire         host_we;
  wire [7:0]   host_addr;
  wire [255:0] host_wdata;
  wire         coef_host_req;
  wire         coef_host_done;
  wire [255:0] coef_host_rdata;
  wire         chan_host_req;
  wire         chan_host_done;
  wire [255:0] chan_host_rdata;

  // status
  wire [31:0] frame_count;
  wire [31:0] early_count;
  wire        early_toggle;

  // capture to delay line
  wire         capture_we;
  wire [9:0]   capture_word;
  wire [119:0] capture_data;

  // wola read streams and coefficients
  wire                  stream_read;
  wire [9:0]            stream_word;
  wire [2:0]            stream_tap;
  wire [480*TAPS-1:0]   stream_data;
  wire                  coef_read;
  wire [7:0]            coef_addr;
  wire [255:0]          coef_rdata;

  // fold outputs
  wire        fold_valid;
  wire        fold_half;
  wire [71:0] fold_data;

  // farrow and bin selection
  wire        point_fetch;
  wire [9:0]  point_bin;
  wire [17:0] point_i;
  wire [17:0] point_q;

  // farrow and channel state
  wire         state_rd;
  wire         state_wr;
  wire [7:0]   state_addr;
  wire [255:0] state_wdata;
  wire [255:0] state_rdata;
  wire         state_host_write;

  // channel output
  wire        out_valid;
  wire [7:0]  out_num;
  wire [15:0] out_i;
  wire [15:0] out_q;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .rst_n_out (dsp_rst_n_sync)
  );

  clock_gate u_cg_wola (
    .clk         (dsp_clk),
    .enable      (wola_active),
    .test_enable (test_mode),
    .gated_clk   (wola_clk)
  );

  clock_gate u_cg_fft (
    .clk         (dsp_clk),
    .enable      (fft_active),
    .test_enable (test_mode),
    .gated_clk   (fft_clk)
  );

  clock_gate u_cg_farrow (
    .clk         (dsp_clk),
    .enable      (farrow_active),
    .test_enable (test_mode),
    .gated_clk   (farrow_clk)
  );

  chnl_capture u_capture (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n_sync),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q         (rx_q),
    .capture_we   (capture_we),
    .capture_word (capture_word),
    .capture_data (capture_data),
    .frame_end    (frame_end)
  );

  delay_line #(
    .TAPS (TAPS)
  ) u_delay_line (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_n_sync),
    .test_mode    (test_mode),
    .capture_we   (capture_we),
    .capture_word (capture_word),
    .capture_data (capture_data),
    .stream_read  (stream_read),
    .stream_word  (stream_word),
    .stream_tap   (stream_tap),
    .stream_data  (stream_data)
  );

  coef_store u_coef_store (
    .clk             (dsp_clk),
    .rst_n           (dsp_rst_n_sync),
    .test_mode       (test_mode),
    .coef_read       (coef_read),
    .coef_addr       (coef_addr),
    .coef_rdata      (coef_rdata),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .coef_host_req   (coef_host_req),
    .coef_host_done  (coef_host_done),
    .coef_host_rdata (coef_host_rdata)
  );

  wola #(
    .TAPS (TAPS)
  ) u_wola (
    .clk        (wola_clk),
    .rst_n      (dsp_rst_n_sync),
    .wola_start (wola_start),
    .wola_base   (wola_base),
    .wola_done   (wola_done),
    .stream_read (stream_read),
    .stream_word (stream_word),
    .stream_tap  (stream_tap),
    .stream_data (stream_data),
    .coef_read   (coef_read),
    .coef_addr   (coef_addr),
    .coef_rdata  (coef_rdata),
    .fold_valid  (fold_valid),
    .fold_half   (fold_half),
    .fold_data   (fold_data)
  );

  fft_radix4 u_radix4 (
    .clk        (wola_clk),
    .rst_n      (dsp_rst_n_sync),
    .wola_start (wola_start),
    .wola_buf   (wola_buf),
    .mem_phase  (mem_phase),
    .fold_valid (fold_valid),
    .fold_half  (fold_half),
    .fold_data  (fold_data),
    .r4_we      (r4_we),
    .r4_bank    (r4_bank),
    .r4_addr    (r4_addr),
    .r4_data    (r4_data)
  );

  fft_mem u_fft_mem (
    .clk        (dsp_clk),
    .rst_n      (dsp_rst_n_sync),
    .test_mode  (test_mode),
    .mem_phase  (mem_phase),
    .fft_active (fft_active),
    .r4_we      (r4_we),
    .r4_bank    (r4_bank),
    .r4_addr    (r4_addr),
    .r4_data    (r4_data),
    .sel_re     (sel_re),
    .sel_bank   (sel_bank),
    .sel_addr    (sel_addr),
    .sel_rdata   (sel_rdata),
    .fft_re      (fft_re),
    .fft_rd_bank (fft_rd_bank),
    .fft_rd_addr (fft_rd_addr),
    .fft_rdata   (fft_rdata),
    .fft_we      (fft_we),
    .fft_wr_bank (fft_wr_bank),
    .fft_wr_addr (fft_wr_addr),
    .fft_wdata   (fft_wdata)
  );

  fft_engine u_fft_engine (
    .clk       (fft_clk),
    .rst_n     (dsp_rst_n_sync),
    .fft_start (fft_start),
    .fft_buf     (fft_buf),
    .fft_done    (fft_done),
    .fft_re      (fft_re),
    .fft_rd_bank (fft_rd_bank),
    .fft_rd_addr (fft_rd_addr),
    .fft_rdata   (fft_rdata),
    .fft_we      (fft_we),
    .fft_wr_bank (fft_wr_bank),
    .fft_wr_addr (fft_wr_addr),
    .fft_wdata   (fft_wdata)
  );

  frame_sched #(
    .TAPS (TAPS)
  ) u_frame_sched (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n_sync),
    .frame_end     (frame_end),
    .wola_start    (wola_start),
    .wola_base     (wola_base),
    .wola_buf      (wola_buf),
    .wola_done     (wola_done),
    .fft_start     (fft_start),
    .fft_buf       (fft_buf),
    .fft_done      (fft_done),
    .sel_start     (sel_start),
    .sel_buf       (sel_buf),
    .sel_phase     (sel_phase),
    .sel_done      (sel_done),
    .mem_phase     (mem_phase),
    .wola_active   (wola_active),
    .fft_active    (fft_active),
    .farrow_active (farrow_active),
    .frame_count   (frame_count),
    .early_count   (early_count),
    .early_toggle  (early_toggle)
  );

  bin_select u_bin_select (
    .clk       (farrow_clk),
    .rst_n     (dsp_rst_n_sync),
    .sel_start (sel_start),
    .sel_buf   (sel_buf),
    .sel_phase   (sel_phase),
    .point_fetch (point_fetch),
    .point_bin   (point_bin),
    .point_i     (point_i),
    .point_q     (point_q),
    .sel_re    (sel_re),
    .sel_bank  (sel_bank),
    .sel_addr  (sel_addr),
    .sel_rdata (sel_rdata)
  );

  farrow u_farrow (
    .clk       (farrow_clk),
    .rst_n     (dsp_rst_n_sync),
    .mem_phase (mem_phase),
    .sel_start (sel_start),
    .sel_done         (sel_done),
    .state_rd         (state_rd),
    .state_wr         (state_wr),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_rdata      (state_rdata),
    .state_host_write (state_host_write),
    .host_addr        (host_addr),
    .point_fetch      (point_fetch),
    .point_bin        (point_bin),
    .point_i          (point_i),
    .point_q          (point_q),
    .out_valid (out_valid),
    .out_num   (out_num),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  chan_state u_chan_state (
    .clk             (dsp_clk),
    .rst_n           (dsp_rst_n_sync),
    .test_mode       (test_mode),
    .host_reset      (host_reset),
    .state_rd         (state_rd),
    .state_wr         (state_wr),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_rdata      (state_rdata),
    .state_host_write (state_host_write),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .chan_host_req   (chan_host_req),
    .chan_host_done  (chan_host_done),
    .chan_host_rdata (chan_host_rdata)
  );

  ahb_slave #(
    .TAPS (TAPS)
  ) u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .dsp_clk         (dsp_clk),
    .dsp_rst_n_sync  (dsp_rst_n_sync),
    .dsp_rst_n       (dsp_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .host_reset      (host_reset),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .coef_host_req   (coef_host_req),
    .chan_host_req   (chan_host_req),
    .coef_host_done  (coef_host_done),
    .chan_host_done  (chan_host_done),
    .coef_host_rdata (coef_host_rdata),
    .chan_host_rdata (chan_host_rdata),
    .frame_count     (frame_count),
    .early_count     (early_count),
    .early_toggle    (early_toggle)
  );

  chnl_output u_output (
    .clk       (dsp_clk),
    .rst_n     (dsp_rst_n_sync),
    .out_valid (out_valid),
    .out_num   (out_num),
    .out_i     (out_i),
    .out_q     (out_q),
    .ch_valid  (ch_valid),
    .ch_i      (ch_i),
    .ch_q      (ch_q),
    .ch_num    (ch_num)
  );

endmodule
