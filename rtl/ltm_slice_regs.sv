// Slice register block. A request on rb_* is held in the request register and
// carried out at once; plain registers answer on the next edge, HIST_ADDR writes
// wait for the clear after reset and then for the bank, and QUANTILE reads wait
// for the clear and then for the table. Every request gets exactly one rb_rvalid pulse. The block also
// keeps the event counters, the decay epoch and the clear sequencer.

module ltm_slice_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic         decay_tick,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  // No slice register holds write data above bit 23.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  output logic         rb_rerror,

  output logic         hist_en,
  output logic         postcard_en,
  output logic         walk_en,
  output logic [191:0] threshold,
  output logic [2:0]   epoch,
  output logic         tick,
  output logic         init_busy,
  output logic         init_valid,
  output logic [6:0]   init_addr,

  output logic [3:0]   hist_req,
  output logic [7:0]   hist_word,
  input  logic [3:0]   hist_rvalid,
  input  logic [239:0] hist_rdata,

  output logic         qt_rd_req,
  output logic [6:0]   qt_rd_queue,
  input  logic         qt_rd_valid,
  input  logic [20:0]  qt_rd_data,

  input  logic [11:0]  accepted,
  input  logic [11:0]  dropped,
  input  logic         postcard_sent,
  input  logic [1:0]   pick_dropped,
  input  logic         fifo_dropped,
  input  logic [2:0]   overdue,
  input  logic [3:0]   refresh_done,
  input  logic         walk_done
);

  localparam logic [7:0] AddrSliceId = 8'h00;
  localparam logic [7:0] AddrCtrl = 8'h01;
  localparam logic [7:0] AddrStatus = 8'h02;
  localparam logic [7:0] AddrHistAddr = 8'h04;
  localparam logic [7:0] AddrHistData0 = 8'h05;
  localparam logic [7:0] AddrHistData1 = 8'h06;
  localparam logic [4:0] AddrThreshold = 5'b00001;
  localparam logic [3:0] AddrCounter = 4'h1;
  localparam int         Counters = 10;

  typedef enum logic [1:0] {
    Idle,
    HistWait,
    QuantileWait
  } state_t;

  state_t       state;
  logic         request_valid;
  logic         memory_access;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [23:0]  request_data;
  logic         execute;

  logic         select_quantile;
  logic         select_threshold;
  logic         select_counter;
  logic [3:0]   counter_index;
  logic         mapped;
  logic         read_only;
  logic [31:0]  read_value;
  logic         access_error;
  logic         write_ctrl;
  logic         write_hist_addr;
  logic         write_threshold;
  logic         start_quantile;
  logic         hist_capture;
  logic [59:0]  hist_selected;

  logic         config_enable;
  logic         config_clk;
  logic [2:0]   ctrl;
  logic [9:0]   hist_addr;
  logic [31:0]  hist_data0;
  logic [31:0]  hist_data1;
  logic [23:0]  threshold_value [8];

  logic         counter_clock_enable;
  logic         counter_clk;
  logic [31:0]  counter_value [Counters];
  logic [3:0]   counter_increment [Counters];
  logic [Counters-1:0] counter_clear;
  logic [11:0]  accepted_seen;
  logic [11:0]  dropped_seen;
  logic         sent_seen;
  logic [1:0]   pick_seen;
  logic         fifo_seen;
  logic [2:0]   overdue_seen;
  logic [3:0]   refresh_seen;
  logic         activity_seen;
  logic         activity_pending;
  logic [3:0]   increment_next [Counters];

  // memory clear after reset, one address a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= 7'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_valid = init_busy;

  // decay epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      epoch <= 3'd0;
    end else begin
      tick <= decay_tick;
      if (tick) begin
        epoch <= epoch + 3'd1;
      end
    end
  end

  // request register
  // A strobe wins over reset here. The slice registers its reset pin, so in
  // the first cycle after the pin rises rst_n is still low, and a request
  // sent in that cycle must not be lost. A strobe seen while the pin is low
  // is cleared by the next reset cycle.
  always_ff @(posedge clk) begin
    if (rb_valid) begin
      request_valid <= 1'b1;
    end else if (!rst_n || execute) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_valid) begin
      request_write <= rb_write;
      request_addr <= rb_addr;
      request_data <= rb_wdata[23:0];
    end
  end

  // Only the accesses that use the memories wait for the clear, so STATUS can be polled.
  assign memory_access = request_write ? (request_addr == AddrHistAddr) : request_addr[7];
  assign execute = request_valid & (state == Idle) & ~(init_busy & memory_access);

  // address decode
  assign select_quantile = request_addr[7];
  assign select_threshold = request_addr[7:3] == AddrThreshold;
  assign select_counter = (request_addr[7:4] == AddrCounter) & (request_addr[3:0] < 4'(Counters));
  assign counter_index = request_addr[3:0];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = 32'd0;
    if (select_threshold) begin
      read_value = {8'd0, threshold_value[request_addr[2:0]]};
    end else if (select_counter) begin
      read_value = counter_value[counter_index];
    end else if (select_quantile) begin
      read_only = 1'b1;
    end else begin
      case (request_addr)
        AddrSliceId: begin
          read_only = 1'b1;
          read_value = {29'd0, slice_id};
        end
        AddrCtrl: begin
          read_value = {29'd0, ctrl};
        end
        AddrStatus: begin
          read_only = 1'b1;
          read_value = {30'd0, walk_done, init_busy};
        end
        AddrHistAddr: begin
          read_value = {22'd0, hist_addr};
        end
        AddrHistData0: begin
          read_only = 1'b1;
          read_value = hist_data0;
        end
        AddrHistData1: begin
          read_only = 1'b1;
          read_value = hist_data1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign access_error = ~mapped | (request_write & read_only);
  assign write_ctrl = execute & request_write & (request_addr == AddrCtrl);
  assign write_hist_addr = execute & request_write & (request_addr == AddrHistAddr);
  assign write_threshold = execute & request_write & select_threshold;
  assign start_quantile = execute & ~request_write & select_quantile;
  assign hist_capture = (state == HistWait) & (|hist_rvalid);

  always_comb begin
    for (int index = 0; index < Counters; index++) begin
      counter_clear[index] = execute & request_write & select_counter & (counter_index == 4'(index));
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      hist_req <= 4'd0;
      qt_rd_req <= 1'b0;
    end else begin
      qt_rd_req <= start_quantile;
      if (write_hist_addr) begin
        state <= HistWait;
        hist_req <= 4'd1 << request_data[4:3];
      end else if (start_quantile) begin
        state <= QuantileWait;
      end else if (hist_capture) begin
        state <= Idle;
        hist_req <= 4'd0;
      end else if ((state == QuantileWait) & qt_rd_valid) begin
        state <= Idle;
      end
    end
  end

  assign hist_word = {hist_addr[9:5], hist_addr[2:0]};
  assign qt_rd_queue = request_addr[6:0];

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_rvalid <= 1'b0;
      rb_rdata <= 32'd0;
      rb_rerror <= 1'b0;
    end else if (execute & ~write_hist_addr & ~start_quantile) begin
      rb_rvalid <= 1'b1;
      rb_rdata <= request_write ? 32'd0 : read_value;
      rb_rerror <= access_error;
    end else if ((state == QuantileWait) & qt_rd_valid) begin
      rb_rvalid <= 1'b1;
      rb_rdata <= {11'd0, qt_rd_data};
      rb_rerror <= 1'b0;
    end else begin
      rb_rvalid <= hist_capture;
      rb_rdata <= 32'd0;
      rb_rerror <= 1'b0;
    end
  end

  // settings and histogram window
  assign config_enable = ~rst_n | write_ctrl | write_hist_addr | write_threshold | hist_capture;

  ltm_clock_gate config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_comb begin
    hist_selected = hist_rdata[59:0];
    for (int bank = 1; bank < 4; bank++) begin
      if (hist_addr[4:3] == 2'(bank)) begin
        hist_selected = hist_rdata[60*bank +: 60];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl <= 3'b111;
      hist_addr <= 10'd0;
      hist_data0 <= 32'd0;
      hist_data1 <= 32'd0;
      for (int class_index = 0; class_index < 8; class_index++) begin
        threshold_value[class_index] <= 24'hFFFFFF;
      end
    end else begin
      if (write_ctrl) begin
        ctrl <= request_data[2:0];
      end
      if (write_hist_addr) begin
        hist_addr <= request_data[9:0];
      end
      if (hist_capture) begin
        hist_data0 <= {1'b0, hist_selected[29:15], 1'b0, hist_selected[14:0]};
        hist_data1 <= {1'b0, hist_selected[59:45], 1'b0, hist_selected[44:30]};
      end
      if (write_threshold) begin
        threshold_value[request_addr[2:0]] <= request_data[23:0];
      end
    end
  end

  assign hist_en = ctrl[0];
  assign postcard_en = ctrl[1];
  assign walk_en = ctrl[2] & ~init_busy;

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_threshold
    assign threshold[24*class_index +: 24] = threshold_value[class_index];
  end

  // counter inputs, registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 12'd0;
      dropped_seen <= 12'd0;
      sent_seen <= 1'b0;
      pick_seen <= 2'd0;
      fifo_seen <= 1'b0;
      overdue_seen <= 3'd0;
      refresh_seen <= 4'd0;
    end else begin
      accepted_seen <= accepted;
      dropped_seen <= dropped;
      sent_seen <= postcard_sent;
      pick_seen <= pick_dropped;
      fifo_seen <= fifo_dropped;
      overdue_seen <= overdue;
      refresh_seen <= refresh_done;
    end
  end

  assign activity_seen = (|accepted_seen) | (|dropped_seen) | sent_seen | (|pick_seen)
                       | fifo_seen | (|overdue_seen) | (|refresh_seen);

  // counter increments, registered
  always_comb begin
    increment_next[0] = {1'b0, accepted_seen[2:0]} + {1'b0, accepted_seen[5:3]}
                      + {1'b0, accepted_seen[8:6]} + {1'b0, accepted_seen[11:9]};
    for (int bank = 0; bank < 4; bank++) begin
      increment_next[1 + bank] = {1'b0, dropped_seen[3*bank +: 3]};
    end
    increment_next[5] = {3'd0, sent_seen};
    increment_next[6] = {2'd0, pick_seen};
    increment_next[7] = {3'd0, fifo_seen};
    increment_next[8] = {1'b0, overdue_seen};
    increment_next[9] = {3'd0, refresh_seen[0]} + {3'd0, refresh_seen[1]}
                      + {3'd0, refresh_seen[2]} + {3'd0, refresh_seen[3]};
  end

  always_ff @(posedge counter_clk) begin
    for (int index = 0; index < Counters; index++) begin
      if (!rst_n) begin
        counter_increment[index] <= 4'd0;
      end else begin
        counter_increment[index] <= increment_next[index];
      end
    end
  end

  always_comb begin
    activity_pending = 1'b0;
    for (int index = 0; index < Counters; index++) begin
      activity_pending = activity_pending | (counter_increment[index] != 4'd0);
    end
  end

  // counters
  assign counter_clock_enable = ~rst_n | activity_seen | activity_pending | (|counter_clear);

  ltm_clock_gate counter_gate (
    .clk         (clk),
    .enable      (counter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int index = 0; index < Counters; index++) begin
      if (!rst_n || counter_clear[index]) begin
        counter_value[index] <= 32'd0;
      end else begin
        counter_value[index] <= counter_value[index] + {28'd0, counter_increment[index]};
      end
    end
  end

endmodule
