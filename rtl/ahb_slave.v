module ahb_slave #(
  parameter TAPS = 4
) (
  input              hclk,
  input              hresetn,
  input              dsp_clk,
  input              dsp_rst_n_sync,
  input              dsp_rst_n,
  input              hsel,
  input      [15:0]  haddr,
  input      [1:0]   htrans,
  input              hwrite,
  input      [2:0]   hsize,
  input      [31:0]  hwdata,
  input              hready,
  output reg         hreadyout,
  output reg         hresp,
  output reg [31:0]  hrdata,
  output             irq,
  output reg         host_reset,
  output reg         host_we,
  output reg [7:0]   host_addr,
  output reg [255:0] host_wdata,
  output reg         coef_host_req,
  output reg         chan_host_req,
  input              coef_host_done,
  input              chan_host_done,
  input      [255:0] coef_host_rdata,
  input      [255:0] chan_host_rdata,
  input      [31:0]  frame_count,
  input      [31:0]  early_count,
  input              early_toggle
);

  localparam integer TAPS_VALUE = TAPS;
  localparam [31:0] ID_VALUE = {16'h0780, TAPS_VALUE[7:0], 8'h01};

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DATA = 3'd1;
  localparam [2:0] ACK_LOW = 3'd2;
  localparam [2:0] REQUEST = 3'd3;
  localparam [2:0] ERROR = 3'd4;

  localparam [1:0] TARGET_COEF = 2'd0;
  localparam [1:0] TARGET_CHANNEL = 2'd1;

  wire dsp_ready;
  wire ack_seen;
  wire early_seen;
  wire request_seen;

  reg [2:0]   state;
  reg         request;
  reg         ack;
  reg [1:0]   target;
  reg         write;
  reg [7:0]   word;
  reg [2:0]   lane;
  reg [31:0]  last_data;
  reg [223:0] staging;
  reg         stage_write;
  reg         enable_write;
  reg         status_write;
  reg         irq_enable;
  reg         irq_status;
  reg         early_last;
  reg [31:0]  response;
  reg         holding;
  reg [1:0]   confirm;
  reg         busy;
  reg         kept;
  reg [1:0]   dsp_target;
  reg [2:0]   dsp_lane;

  // crossings
  sync_2ff #(.WIDTH(1)) u_sync_dsp_reset (
    .clk (hclk),
    .d   (dsp_rst_n),
    .q   (dsp_ready)
  );

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_early (
    .clk (hclk),
    .d   (early_toggle),
    .q   (early_seen)
  );

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk (dsp_clk),
    .d   (request),
    .q   (request_seen)
  );

  // address phase decode
  wire access = hsel & htrans[1] & hready;
  wire in_window = (haddr[15:13] == 3'b001) | (haddr[15:13] == 3'b010);
  wire in_page = haddr[15:5] == 11'd0;
  wire is_id = in_page & (haddr[4:2] == 3'd0);
  wire is_enable = in_page & (haddr[4:2] == 3'd1);
  wire is_status = in_page & (haddr[4:2] == 3'd2);
  wire is_count = in_page & (haddr[4:3] == 2'b10);
  wire is_last_lane = haddr[4:2] == 3'd7;

  wire to_dsp = is_count | in_window;
  wire refused = to_dsp & !dsp_ready;
  wire crossing = to_dsp & !(in_window & hwrite & !is_last_lane);
  wire accept = access & (state == IDLE);
  wire waiting = (state == DATA) | (state == ACK_LOW) | (state == REQUEST);

  // the dsp reset clears the toggle, which is not an early frame
  wire early_event = (early_seen ^ early_last) & dsp_ready;

  // local registers with the data phase write applied
  wire enable_next = enable_write ? hwdata[0] : irq_enable;
  wire status_next = (irq_status & !(status_write & hwdata[0])) | early_event;

  // host side
  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 0;
      hreadyout <= 1'b1;
      hresp <= 0;
      hrdata <= 0;
      stage_write <= 0;
      enable_write <= 0;
      status_write <= 0;
      irq_enable <= 0;
      irq_status <= 0;
    end else begin
      irq_enable <= enable_next;
      irq_status <= status_next;

      stage_write <= accept & !refused & in_window & hwrite & !is_last_lane;
      enable_write <= accept & is_enable & hwrite;
      status_write <= accept & is_status & hwrite;

      hrdata <= 0;
      if (accept & !hwrite) begin
        if (is_id)
          hrdata <= ID_VALUE;
        if (is_enable)
          hrdata[0] <= enable_next;
        if (is_status)
          hrdata[0] <= status_next;
      end

      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 0;
          if (accept & refused) begin
            state <= ERROR;
            hreadyout <= 0;
            hresp <= 1'b1;
          end else if (accept & crossing) begin
            state <= hwrite ? DATA : ACK_LOW;
            hreadyout <= 0;
          end
        end

        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end

        DATA: begin
          state <= ACK_LOW;
        end

        ACK_LOW: begin
          if (!ack_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            state <= IDLE;
            request <= 0;
            hreadyout <= 1'b1;
            if (!write)
              hrdata <= response;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // the dsp reset ends a waiting access with an error
      if (waiting & !dsp_ready) begin
        state <= ERROR;
        request <= 0;
        hreadyout <= 0;
        hresp <= 1'b1;
        hrdata <= 0;
      end
    end
  end

  // request words, held while the request is raised
  always @(posedge hclk) begin
    if (accept) begin
      target <= is_count ? {1'b1, haddr[2]} : {1'b0, haddr[14]};
      write <= hwrite;
      word <= haddr[12:5];
      lane <= haddr[4:2];
    end
    if (state == DATA)
      last_data <= hwdata;
  end

  // staging register
  // it has no reset, because an hresetn that asserts between clock edges may miss the request flop; the dsp side
  // then copies the staged word whole, never partly cleared
  integer i;

  always @(posedge hclk) begin
    for (i = 0; i < 7; i = i + 1)
      if (stage_write && lane == i[2:0])
        staging[32 * i +: 32] <= hwdata;
  end

  // host reset, registered for the dsp side's synchronizer
  always @(posedge hclk) begin
    host_reset <= !hresetn;
  end

  // early-frame interrupt
  always @(posedge hclk) begin
    early_last <= early_seen;
  end

  assign irq = irq_status & irq_enable;

  // dsp side
  wire take = request_seen & !holding & !busy & !ack;
  wire issue = holding & request_seen & (confirm == 0);
  wire host_done = busy & (coef_host_done | chan_host_done);
  wire [255:0] read_word = dsp_target[0] ? chan_host_rdata : coef_host_rdata;

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n_sync) begin
      holding <= 0;
      confirm <= 0;
      busy <= 0;
      kept <= 0;
      ack <= 0;
      dsp_target <= 0;
      host_we <= 0;
      host_addr <= 0;
      coef_host_req <= 0;
      chan_host_req <= 0;
    end else begin
      if (take) begin
        dsp_target <= target;
        host_we <= write;
        host_addr <= word;
      end

      // the copy is used only if the request is still seen two cycles later, because a host reset may change the
      // staging register while the request falls
      if (take)
        holding <= 1'b1;
      else if (!request_seen | issue)
        holding <= 0;
      if (take)
        confirm <= 2'd2;
      else if (confirm != 0)
        confirm <= confirm - 1'b1;

      coef_host_req <= issue & (dsp_target == TARGET_COEF);
      chan_host_req <= issue & (dsp_target == TARGET_CHANNEL);

      if (issue & !dsp_target[1])
        busy <= 1'b1;
      else if (host_done)
        busy <= 0;

      // a request that falls during the access is dropped, even if it rises again before the done
      kept <= issue | (kept & request_seen);

      if ((issue & dsp_target[1]) | (host_done & kept & request_seen))
        ack <= 1'b1;
      else if (!request_seen)
        ack <= 0;
    end
  end

  always @(posedge dsp_clk) begin
    if (take) begin
      host_wdata <= {last_data, staging};
      dsp_lane <= lane;
    end
    if (issue & dsp_target[1])
      response <= dsp_target[0] ? early_count : frame_count;
    else if (host_done)
      response <= read_word[32 * dsp_lane +: 32];
  end

endmodule
