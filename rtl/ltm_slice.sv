// Histogram and postcard slice for one pipeline. Events enter four lanes, are
// bucketed and crossed to four banks through their collision queues, and each
// bank counts them in its pair of macros. The walkers turn the histograms into
// quantile table entries, and samples above threshold leave as postcards.

module ltm_slice #(
  parameter int COLLISION_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [3:0]   ev_valid,
  input  logic [27:0]  ev_queue,
  input  logic [11:0]  ev_class,
  input  logic [23:0]  ev_port,
  input  logic [95:0]  ev_sojourn,
  input  logic [47:0]  timestamp,
  input  logic         decay_tick,
  output logic         pc_valid,
  output logic [127:0] pc_data,
  input  logic         pc_ready,
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  output logic         rb_rerror,
  input  logic         scan_en,
  // Chains are stitched in the flow, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         reset_n;

  logic         hist_en;
  logic         postcard_en;
  logic         walk_en;
  logic [191:0] threshold;
  logic [2:0]   epoch;
  logic         tick;
  logic         init_busy;
  logic         init_valid;
  logic [6:0]   init_addr;

  logic [3:0]   upd_valid;
  logic [7:0]   upd_bank;
  logic [39:0]  upd_entry;
  logic [3:0]   smp_valid;
  logic [27:0]  smp_queue;
  logic [11:0]  smp_class;
  logic [23:0]  smp_port;
  logic [95:0]  smp_sojourn;
  logic [19:0]  smp_bucket;
  logic [47:0]  smp_timestamp;

  logic [11:0]  xb_count;
  logic [159:0] xb_entry;
  logic [3:0]   head_valid;
  logic [39:0]  head_entry;
  logic [3:0]   pop;
  logic [11:0]  accepted;
  logic [11:0]  dropped;

  logic [3:0]   walk_req;
  logic [31:0]  walk_word;
  logic [3:0]   walk_grant;
  logic [3:0]   walk_rvalid;
  logic [239:0] walk_rdata;
  logic [3:0]   refresh_done;
  logic [3:0]   hist_req;
  logic [7:0]   hist_word;
  logic [3:0]   hist_rvalid;
  logic [239:0] hist_rdata;

  logic         qt_wr_valid;
  logic [6:0]   qt_wr_queue;
  logic [20:0]  qt_wr_data;
  logic         qt_wr_ready;
  logic         qt_rd_req;
  logic [6:0]   qt_rd_queue;
  logic         qt_rd_valid;
  logic [20:0]  qt_rd_data;
  logic [6:0]   p99_queue;
  logic [4:0]   p99;

  logic [2:0]   overdue;
  logic         walk_done;
  logic         postcard_sent;
  logic [1:0]   pick_dropped;
  logic         fifo_dropped;

  // reset pin register
  // The slice registers its reset like every other input, so the reset tree
  // gets a whole cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // events
  ltm_event_in event_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .ev_valid      (ev_valid),
    .ev_queue      (ev_queue),
    .ev_class      (ev_class),
    .ev_port       (ev_port),
    .ev_sojourn    (ev_sojourn),
    .timestamp     (timestamp),
    .accept        (~init_busy),
    .hist_en       (hist_en),
    .postcard_en   (postcard_en),
    .threshold     (threshold),
    .upd_valid     (upd_valid),
    .upd_bank      (upd_bank),
    .upd_entry     (upd_entry),
    .smp_valid     (smp_valid),
    .smp_queue     (smp_queue),
    .smp_class     (smp_class),
    .smp_port      (smp_port),
    .smp_sojourn   (smp_sojourn),
    .smp_bucket    (smp_bucket),
    .smp_timestamp (smp_timestamp)
  );

  ltm_crossbar crossbar (
    .upd_valid (upd_valid),
    .upd_bank  (upd_bank),
    .upd_entry (upd_entry),
    .xb_count  (xb_count),
    .xb_entry  (xb_entry)
  );

  // banks and their collision queues
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ltm_collision_queue #(
      .DEPTH (COLLISION_DEPTH)
    ) collision_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .wr_count   (xb_count[3*bank +: 3]),
      .wr_entry   (xb_entry[40*bank +: 40]),
      .pop        (pop[bank]),
      .head_valid (head_valid[bank]),
      .head_entry (head_entry[10*bank +: 10]),
      .accepted   (accepted[3*bank +: 3]),
      .dropped    (dropped[3*bank +: 3])
    );

    ltm_bank histogram_bank (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .epoch        (epoch),
      .init_valid   (init_valid),
      .init_addr    (init_addr),
      .head_valid   (head_valid[bank]),
      .head_entry   (head_entry[10*bank +: 10]),
      .pop          (pop[bank]),
      .walk_req     (walk_req[bank]),
      .walk_word    (walk_word[8*bank +: 8]),
      .walk_grant   (walk_grant[bank]),
      .walk_rvalid  (walk_rvalid[bank]),
      .walk_rdata   (walk_rdata[60*bank +: 60]),
      .refresh_done (refresh_done[bank]),
      .hist_req     (hist_req[bank]),
      .hist_word    (hist_word),
      .hist_rvalid  (hist_rvalid[bank]),
      .hist_rdata   (hist_rdata[60*bank +: 60])
    );
  end

  // quantiles
  ltm_scanner scanner (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .walk_en     (walk_en),
    .decay_tick  (tick),
    .walk_req    (walk_req),
    .walk_word   (walk_word),
    .walk_grant  (walk_grant),
    .walk_rvalid (walk_rvalid),
    .walk_rdata  (walk_rdata),
    .qt_wr_valid (qt_wr_valid),
    .qt_wr_queue (qt_wr_queue),
    .qt_wr_data  (qt_wr_data),
    .qt_wr_ready (qt_wr_ready),
    .overdue     (overdue),
    .walk_done   (walk_done)
  );

  ltm_quantile_table quantile_table (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .init_valid (init_valid),
    .init_addr  (init_addr),
    .wr_valid   (qt_wr_valid),
    .wr_queue   (qt_wr_queue),
    .wr_data    (qt_wr_data),
    .wr_ready   (qt_wr_ready),
    .rd_req     (qt_rd_req),
    .rd_queue   (qt_rd_queue),
    .rd_valid   (qt_rd_valid),
    .rd_data    (qt_rd_data),
    .p99_queue  (p99_queue),
    .p99        (p99)
  );

  // postcards
  ltm_postcard postcard (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .smp_valid     (smp_valid),
    .smp_queue     (smp_queue),
    .smp_class     (smp_class),
    .smp_port      (smp_port),
    .smp_sojourn   (smp_sojourn),
    .smp_bucket    (smp_bucket),
    .smp_timestamp (smp_timestamp),
    .p99_queue     (p99_queue),
    .p99           (p99),
    .pc_valid      (pc_valid),
    .pc_data       (pc_data),
    .pc_ready      (pc_ready),
    .postcard_sent (postcard_sent),
    .pick_dropped  (pick_dropped),
    .fifo_dropped  (fifo_dropped)
  );

  // registers
  ltm_slice_regs registers (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .slice_id      (slice_id),
    .decay_tick    (decay_tick),
    .rb_valid      (rb_valid),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rvalid     (rb_rvalid),
    .rb_rdata      (rb_rdata),
    .rb_rerror     (rb_rerror),
    .hist_en       (hist_en),
    .postcard_en   (postcard_en),
    .walk_en       (walk_en),
    .threshold     (threshold),
    .epoch         (epoch),
    .tick          (tick),
    .init_busy     (init_busy),
    .init_valid    (init_valid),
    .init_addr     (init_addr),
    .hist_req      (hist_req),
    .hist_word     (hist_word),
    .hist_rvalid   (hist_rvalid),
    .hist_rdata    (hist_rdata),
    .qt_rd_req     (qt_rd_req),
    .qt_rd_queue   (qt_rd_queue),
    .qt_rd_valid   (qt_rd_valid),
    .qt_rd_data    (qt_rd_data),
    .accepted      (accepted),
    .dropped       (dropped),
    .postcard_sent (postcard_sent),
    .pick_dropped  (pick_dropped),
    .fifo_dropped  (fifo_dropped),
    .overdue       (overdue),
    .refresh_done  (refresh_done),
    .walk_done     (walk_done)
  );

  assign scan_out = 8'd0;

endmodule
