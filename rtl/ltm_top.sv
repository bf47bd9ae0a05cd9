// Saguaro-LTM top level. Eight slices, one per pipe, sit in two rows of four columns with a
// station per column on the central spine. Postcards pass from station to station eastward into
// the packer at the head, while the register bus, timestamp, decay tick, slice reset and arbiter
// mask move westward, so every slice sees timestamp, tick and reset four cycles after the head.
// A postcard's timestamp is the timestamp port value five cycles before the edge that sampled its
// event (TS_DELAY = 5).

module ltm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [31:0]  ev_valid,
  input  logic [223:0] ev_queue,
  input  logic [95:0]  ev_class,
  input  logic [191:0] ev_port,
  input  logic [767:0] ev_sojourn,

  input  logic [47:0]  timestamp,

  output logic         exp_tvalid,
  output logic [511:0] exp_tdata,
  output logic [63:0]  exp_tkeep,
  output logic         exp_tlast,
  input  logic         exp_tready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  input  logic         scan_en,
  // The top's own chains (bits 67:64) are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]  scan_out
);

  logic         core_rst_n;

  logic         top_req_valid;
  logic         top_req_write;
  logic [7:0]   top_req_offset;
  logic [31:0]  top_req_wdata;
  logic         top_rsp_valid;
  logic [31:0]  top_rsp_rdata;
  logic         top_rsp_error;
  logic [31:0]  decay_interval;
  logic         export_enable;
  logic [7:0]   arb_mask;
  logic         beat_sent;
  logic [2:0]   beat_postcards;
  logic         export_stall;

  // Spine signals, index c enters station c from the east; index 4 is the head.
  logic         spine_rst_n [5];
  logic [47:0]  spine_timestamp [5];
  logic         spine_decay_tick [5];
  logic [7:0]   spine_arb_mask [5];
  logic         spine_rb_valid [5];
  logic [2:0]   spine_rb_slice [5];
  logic         spine_rb_write [5];
  logic [7:0]   spine_rb_addr [5];
  logic [31:0]  spine_rb_wdata [5];

  // Chain signals, index c leaves station c-1 toward the east; index 4 feeds the packer.
  logic         chain_rb_rvalid [5];
  logic [31:0]  chain_rb_rdata [5];
  logic         chain_rb_rerror [5];
  logic         chain_pc_valid [5];
  logic [127:0] chain_pc_data [5];
  logic [3:0]   chain_pc_count [5];
  logic         chain_pc_ready [5];

  // Column taps and slice signals
  logic         column_rst_n [4];
  logic [47:0]  column_timestamp [4];
  logic         column_decay_tick [4];
  logic         slice_rb_valid [8];
  logic         slice_rb_rvalid [8];
  logic [31:0]  slice_rb_rdata [8];
  logic         slice_rb_rerror [8];
  logic         slice_pc_valid [8];
  logic [127:0] slice_pc_data [8];
  logic         slice_pc_ready [8];

  // core reset
  ltm_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // head
  ltm_reg_port u_reg_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .rb_valid   (spine_rb_valid[4]),
    .rb_slice   (spine_rb_slice[4]),
    .rb_write   (spine_rb_write[4]),
    .rb_addr    (spine_rb_addr[4]),
    .rb_wdata   (spine_rb_wdata[4]),
    .rb_rvalid  (chain_rb_rvalid[4]),
    .rb_rdata   (chain_rb_rdata[4]),
    .rb_rerror  (chain_rb_rerror[4]),
    .top_valid  (top_req_valid),
    .top_write  (top_req_write),
    .top_offset (top_req_offset),
    .top_wdata  (top_req_wdata),
    .top_rvalid (top_rsp_valid),
    .top_rdata  (top_rsp_rdata),
    .top_rerror (top_rsp_error)
  );

  ltm_top_regs u_top_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (top_req_valid),
    .req_write      (top_req_write),
    .req_offset     (top_req_offset),
    .req_wdata      (top_req_wdata),
    .rsp_valid      (top_rsp_valid),
    .rsp_rdata      (top_rsp_rdata),
    .rsp_error      (top_rsp_error),
    .decay_interval (decay_interval),
    .export_enable  (export_enable),
    .arb_mask       (arb_mask),
    .beat_sent      (beat_sent),
    .beat_postcards (beat_postcards),
    .export_stall   (export_stall)
  );

  ltm_time_dist u_time_dist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .timestamp_in   (timestamp),
    .decay_interval (decay_interval),
    .timestamp      (spine_timestamp[4]),
    .decay_tick     (spine_decay_tick[4])
  );

  assign spine_rst_n[4] = core_rst_n;
  assign spine_arb_mask[4] = arb_mask;

  ltm_packer u_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .export_enable  (export_enable),
    .pc_valid       (chain_pc_valid[4]),
    .pc_data        (chain_pc_data[4]),
    .pc_ready       (chain_pc_ready[4]),
    .exp_tvalid     (exp_tvalid),
    .exp_tdata      (exp_tdata),
    .exp_tkeep      (exp_tkeep),
    .exp_tlast      (exp_tlast),
    .exp_tready     (exp_tready),
    .beat_sent      (beat_sent),
    .beat_postcards (beat_postcards),
    .export_stall   (export_stall)
  );

  // west end of the chain
  assign chain_rb_rvalid[0] = 1'b0;
  assign chain_rb_rdata[0] = 32'd0;
  assign chain_rb_rerror[0] = 1'b0;
  assign chain_pc_valid[0] = 1'b0;
  assign chain_pc_data[0] = 128'd0;
  assign chain_pc_count[0] = 4'd0;

  // stations
  for (genvar c = 0; c < 4; c++) begin : g_station
    ltm_station #(
      .COLUMN (c)
    ) u_station (
      .clk              (clk),
      .east_rst_n       (spine_rst_n[c + 1]),
      .east_timestamp   (spine_timestamp[c + 1]),
      .east_decay_tick  (spine_decay_tick[c + 1]),
      .east_arb_mask    (spine_arb_mask[c + 1]),
      .west_rst_n       (spine_rst_n[c]),
      .west_timestamp   (spine_timestamp[c]),
      .west_decay_tick  (spine_decay_tick[c]),
      .west_arb_mask    (spine_arb_mask[c]),
      .slice_rst_n      (column_rst_n[c]),
      .slice_timestamp  (column_timestamp[c]),
      .slice_decay_tick (column_decay_tick[c]),
      .east_rb_valid    (spine_rb_valid[c + 1]),
      .east_rb_slice    (spine_rb_slice[c + 1]),
      .east_rb_write    (spine_rb_write[c + 1]),
      .east_rb_addr     (spine_rb_addr[c + 1]),
      .east_rb_wdata    (spine_rb_wdata[c + 1]),
      .west_rb_valid    (spine_rb_valid[c]),
      .west_rb_slice    (spine_rb_slice[c]),
      .west_rb_write    (spine_rb_write[c]),
      .west_rb_addr     (spine_rb_addr[c]),
      .west_rb_wdata    (spine_rb_wdata[c]),
      .south_rb_valid   (slice_rb_valid[c]),
      .north_rb_valid   (slice_rb_valid[c + 4]),
      .west_rb_rvalid   (chain_rb_rvalid[c]),
      .west_rb_rdata    (chain_rb_rdata[c]),
      .west_rb_rerror   (chain_rb_rerror[c]),
      .south_rb_rvalid  (slice_rb_rvalid[c]),
      .south_rb_rdata   (slice_rb_rdata[c]),
      .south_rb_rerror  (slice_rb_rerror[c]),
      .north_rb_rvalid  (slice_rb_rvalid[c + 4]),
      .north_rb_rdata   (slice_rb_rdata[c + 4]),
      .north_rb_rerror  (slice_rb_rerror[c + 4]),
      .east_rb_rvalid   (chain_rb_rvalid[c + 1]),
      .east_rb_rdata    (chain_rb_rdata[c + 1]),
      .east_rb_rerror   (chain_rb_rerror[c + 1]),
      .west_pc_valid    (chain_pc_valid[c]),
      .west_pc_data     (chain_pc_data[c]),
      .west_pc_count    (chain_pc_count[c]),
      .west_pc_ready    (chain_pc_ready[c]),
      .south_pc_valid   (slice_pc_valid[c]),
      .south_pc_data    (slice_pc_data[c]),
      .south_pc_ready   (slice_pc_ready[c]),
      .north_pc_valid   (slice_pc_valid[c + 4]),
      .north_pc_data    (slice_pc_data[c + 4]),
      .north_pc_ready   (slice_pc_ready[c + 4]),
      .east_pc_valid    (chain_pc_valid[c + 1]),
      .east_pc_data     (chain_pc_data[c + 1]),
      .east_pc_count    (chain_pc_count[c + 1]),
      .east_pc_ready    (chain_pc_ready[c + 1])
    );
  end

  // slices, slice k serves pipe k in column k mod 4
  for (genvar k = 0; k < 8; k++) begin : g_slice
    localparam int COLUMN = k % 4;

    ltm_slice u_slice (
      .clk        (clk),
      .rst_n      (column_rst_n[COLUMN]),
      .slice_id   (3'(k)),
      .ev_valid   (ev_valid[4 * k +: 4]),
      .ev_queue   (ev_queue[28 * k +: 28]),
      .ev_class   (ev_class[12 * k +: 12]),
      .ev_port    (ev_port[24 * k +: 24]),
      .ev_sojourn (ev_sojourn[96 * k +: 96]),
      .timestamp  (column_timestamp[COLUMN]),
      .decay_tick (column_decay_tick[COLUMN]),
      .pc_valid   (slice_pc_valid[k]),
      .pc_data    (slice_pc_data[k]),
      .pc_ready   (slice_pc_ready[k]),
      .rb_valid   (slice_rb_valid[k]),
      .rb_write   (spine_rb_write[COLUMN]),
      .rb_addr    (spine_rb_addr[COLUMN]),
      .rb_wdata   (spine_rb_wdata[COLUMN]),
      .rb_rvalid  (slice_rb_rvalid[k]),
      .rb_rdata   (slice_rb_rdata[k]),
      .rb_rerror  (slice_rb_rerror[k]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[8 * k +: 8]),
      .scan_out   (scan_out[8 * k +: 8])
    );
  end

  assign scan_out[67:64] = 4'd0;

endmodule
