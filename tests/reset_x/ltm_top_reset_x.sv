`timescale 1ns/1ps

// Four-state reset check of ltm_top: no control output is unknown after reset

module ltm_top_reset_x;

  localparam int PIPES = 8;
  localparam int LANES = 4;
  localparam real RESET_NS = 20.0;
  localparam int WINDOW_EDGES = 3;
  localparam int SPINE_WINDOW_EDGES = 16;
  localparam int INIT_CYCLES = 300;
  localparam int THRESHOLD_CLASS = 2;
  localparam logic [31:0] THRESHOLD_NS = 32'd1000;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [31:0]  ev_valid = '0;
  logic [223:0] ev_queue = '0;
  logic [95:0]  ev_class = '0;
  logic [191:0] ev_port = '0;
  logic [767:0] ev_sojourn = '0;
  logic [47:0]  timestamp = '0;
  logic         exp_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;

  logic         exp_tvalid;
  logic [511:0] exp_tdata;
  logic [63:0]  exp_tkeep;
  logic         exp_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic [67:0]  scan_out;

  ltm_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ev_valid   (ev_valid),
    .ev_queue   (ev_queue),
    .ev_class   (ev_class),
    .ev_port    (ev_port),
    .ev_sojourn (ev_sojourn),
    .timestamp  (timestamp),
    .exp_tvalid (exp_tvalid),
    .exp_tdata  (exp_tdata),
    .exp_tkeep  (exp_tkeep),
    .exp_tlast  (exp_tlast),
    .exp_tready (exp_tready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  string test = "both";
  real reg_phase = 1.3;
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    void'($value$plusargs("seed=%d", seed));
  end

  always #0.444 clk = ~clk;

  initial begin
    #(reg_phase);
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(negedge clk) timestamp <= timestamp + 48'd1;

  // failure log
  string phase = "power-up";
  int unknown_count = 0;
  int failure_count = 0;
  longint core_checked = 0;
  longint reg_checked = 0;

  function automatic void unknown(string what);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("UNKNOWN %s at %0.3f ns during %s", what, $realtime, phase);
  endfunction

  function automatic void fail(string what);
    failure_count++;
    $display("ERROR %s at %0.3f ns during %s", what, $realtime, phase);
  endfunction

  // check windows
  // A window opens at the third edge of its domain's clock after that domain's reset falls (two
  // synchronizer stages and the output register), inside the 20 ns minimum reset, and stays open
  // to the end, so every cycle from the end of the reset on is checked, later resets included.
  // scan_out is not checked because the RTL ties it to zero; the chains exist only in the netlist.
  bit core_window = 1'b0;
  bit spine_window = 1'b0;
  bit reg_window = 1'b0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  longint core_cycles_since_reset = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_cycles_since_reset = 0;
    end else begin
      core_reset_edges = 0;
      core_cycles_since_reset++;
    end
    if (core_reset_edges == WINDOW_EDGES)
      core_window = 1'b1;
    if (core_reset_edges == SPINE_WINDOW_EDGES)
      spine_window = 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges == WINDOW_EDGES)
      reg_window = 1'b1;
  end

  // core outputs
  always @(negedge clk) begin
    if (core_window) begin
      core_checked++;
      if ($isunknown(exp_tvalid))
        unknown("exp_tvalid");
      if ($isunknown(exp_tlast))
        unknown("exp_tlast");
      if ($isunknown(exp_tkeep))
        unknown($sformatf("exp_tkeep = %h", exp_tkeep));
      for (int lane = 0; lane < 4; lane++) begin
        if (exp_tkeep[16 * lane +: 16] !== 16'd0 && $isunknown(exp_tdata[128 * lane +: 128]))
          unknown($sformatf("exp_tdata lane %0d with exp_tkeep set", lane));
      end
    end
  end

  // slice partition ports and the spine
  // The slice reset passes the synchronizer, the head register, four station hops and the slice's
  // own pin register, so these nets are checked from the 16th clk edge of a core reset, still
  // inside the shortest reset of 22 clk periods. Data buses are checked only through their valids.
  always @(negedge clk) begin
    if (spine_window) begin
      for (int k = 0; k < 8; k++) begin
        if ($isunknown(dut.slice_pc_valid[k]))
          unknown($sformatf("pc_valid of slice %0d", k));
        if ($isunknown(dut.slice_pc_ready[k]))
          unknown($sformatf("pc_ready of slice %0d", k));
        if ($isunknown(dut.slice_rb_valid[k]))
          unknown($sformatf("rb_valid of slice %0d", k));
        if ($isunknown(dut.slice_rb_rvalid[k]))
          unknown($sformatf("rb_rvalid of slice %0d", k));
        if ($isunknown(dut.slice_rb_rerror[k]))
          unknown($sformatf("rb_rerror of slice %0d", k));
      end
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(dut.column_rst_n[c]))
          unknown($sformatf("rst_n of column %0d", c));
        if ($isunknown(dut.column_decay_tick[c]))
          unknown($sformatf("decay_tick of column %0d", c));
      end
      for (int hop = 0; hop < 5; hop++) begin
        if ($isunknown(dut.spine_rst_n[hop]))
          unknown($sformatf("spine rst_n at hop %0d", hop));
        if ($isunknown(dut.spine_decay_tick[hop]))
          unknown($sformatf("spine decay_tick at hop %0d", hop));
        if ($isunknown(dut.spine_rb_valid[hop]))
          unknown($sformatf("spine rb_valid at hop %0d", hop));
        if ($isunknown(dut.spine_arb_mask[hop]))
          unknown($sformatf("spine arb_mask at hop %0d", hop));
        if ($isunknown(dut.chain_rb_rvalid[hop]) || $isunknown(dut.chain_rb_rerror[hop]))
          unknown($sformatf("chain rb_rvalid or rb_rerror at hop %0d", hop));
        if ($isunknown(dut.chain_pc_valid[hop]) || $isunknown(dut.chain_pc_ready[hop]))
          unknown($sformatf("chain pc_valid or pc_ready at hop %0d", hop));
        if ($isunknown(dut.chain_pc_count[hop]))
          unknown($sformatf("chain pc_count at hop %0d", hop));
      end
    end
  end

  // register outputs
  always @(negedge reg_clk) begin
    if (reg_window) begin
      reg_checked++;
      if ($isunknown(reg_ack))
        unknown("reg_ack");
      if ($isunknown(reg_error))
        unknown("reg_error");
      if (reg_ack !== 1'b0 && $isunknown(reg_rdata))
        unknown("reg_rdata with reg_ack high");
    end
  end

  // resets
  task automatic core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // register port
  task automatic wait_ack(logic level, string what);
    int waited;
    waited = 0;
    while (reg_ack !== level && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== level)
      fail($sformatf("reg_ack not %b after 400 reg_clk cycles (%s)", level, what));
  endtask

  // With now set the request rises at once instead of at the next falling reg_clk edge, so an
  // access can start in the first reg_clk cycle after a reset ends.
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, bit now,
                            output logic [31:0] rdata, output logic error);
    if (!now)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, $sformatf("access to %h", address));
    @(negedge reg_clk);
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    wait_ack(1'b0, $sformatf("end of access to %h", address));
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  function automatic logic [15:0] slice_address(int slice, int offset);
    return 16'(slice * 256 + offset);
  endfunction

  // events
  task automatic idle_events();
    ev_valid = '0;
    ev_queue = '0;
    ev_class = '0;
    ev_port = '0;
    ev_sojourn = '0;
  endtask

  task automatic send_event(int pipe, int lane, int queue, int class_number, int port, int sojourn);
    int group;
    group = LANES * pipe + lane;
    @(negedge clk);
    ev_valid[group] = 1'b1;
    ev_queue[7 * group +: 7] = 7'(queue);
    ev_class[3 * group +: 3] = 3'(class_number);
    ev_port[6 * group +: 6] = 6'(port);
    ev_sojourn[24 * group +: 24] = 24'(sojourn);
    @(negedge clk);
    idle_events();
  endtask

  task automatic wait_postcard(int slice, int queue, int sojourn);
    logic [127:0] postcard;
    bit found;
    found = 1'b0;
    for (int cycle = 0; cycle < 200 && !found; cycle++) begin
      @(posedge clk);
      if (exp_tvalid === 1'b1 && exp_tready === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          postcard = exp_tdata[128 * lane +: 128];
          if (exp_tkeep[16 * lane] === 1'b1 && postcard[127:125] === 3'(slice)
              && postcard[124:118] === 7'(queue) && postcard[108:85] === 24'(sojourn))
            found = 1'b1;
        end
      end
    end
    if (!found)
      fail($sformatf("no postcard from slice %0d queue %0d within 200 cycles", slice, queue));
  endtask

  // One register write and read
  task automatic register_write_read(int slice, bit now);
    logic [31:0] rdata;
    logic error;
    logic [15:0] address;
    address = slice_address(slice, 8 + THRESHOLD_CLASS);

    phase = $sformatf("register write to slice %0d", slice);
    reg_access(1'b1, address, THRESHOLD_NS, now, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write to %h refused", address));

    phase = $sformatf("register read from slice %0d", slice);
    reg_access(1'b0, address, '0, 1'b0, rdata, error);
    if (error !== 1'b0 || rdata !== THRESHOLD_NS)
      fail($sformatf("read of %h gave %h, error %b", address, rdata, error));
  endtask

  // One event above the threshold written by register_write_read
  task automatic postcard(int slice);
    while (core_cycles_since_reset < INIT_CYCLES)
      @(posedge clk);

    phase = $sformatf("postcard from slice %0d", slice);
    send_event(slice, 1, 43 + slice, THRESHOLD_CLASS, 17, 5000 + slice);
    wait_postcard(slice, 43 + slice, 5000 + slice);

    phase = "idle";
    repeat (20) @(posedge clk);
  endtask

  task automatic exercise(int slice);
    register_write_read(slice, 1'b0);
    postcard(slice);
  endtask

  // mid-traffic load
  // Every lane carries a random event each cycle and exp_tready is random, so postcards from the
  // programmed slice pack several to a beat.
  bit traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      ev_valid <= $random(seed);
      for (int group = 0; group < PIPES * LANES; group++) begin
        ev_queue[7 * group +: 7] <= 7'($random(seed));
        ev_class[3 * group +: 3] <= 3'($random(seed));
        ev_port[6 * group +: 6] <= 6'($random(seed));
        ev_sojourn[24 * group +: 24] <= 24'($random(seed)) >> ($random(seed) & 15);
      end
      exp_tready <= ($random(seed) & 3) == 0;
    end
  end

  task automatic stop_traffic();
    @(negedge clk);
    traffic = 1'b0;
    #0.1;
    idle_events();
    exp_tready = 1'b1;
    repeat (100) @(posedge clk);
  endtask

  // Core reset alone with a slice register read in flight
  task automatic core_reset_mid_traffic(int slice);
    phase = "traffic before core reset";
    traffic = 1'b1;
    repeat (100) @(posedge clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = slice_address(slice, 8 + THRESHOLD_CLASS);
    reg_req = 1'b1;
    #8.3;
    phase = "core reset alone, read in flight";
    core_reset();
    phase = "completion of the cut read";
    wait_ack(1'b1, "read cut by the core reset");
    $display("NOTE read cut by core reset ended with reg_error %b, reg_rdata %h", reg_error, reg_rdata);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0, "end of the cut read");
    reg_addr = '0;
    phase = "traffic after core reset";
    repeat (100) @(posedge clk);
    stop_traffic();
  endtask

  // Register domain reset alone with a slice register read in flight, then an access in the first
  // reg_clk cycle after it ends. The manager is reset with the port, so it drops its request.
  task automatic register_reset_mid_traffic(int slice);
    phase = "traffic before register reset";
    traffic = 1'b1;
    repeat (100) @(posedge clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = slice_address(slice, 8 + THRESHOLD_CLASS);
    reg_req = 1'b1;
    #8.3;
    phase = "register reset alone, read in flight";
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    #0.1;
    register_write_read(slice, 1'b1);
    stop_traffic();
    postcard(slice);
  endtask

  // sequences
  initial begin
    #0.1;
    if (test == "both") begin
      phase = "both resets";
      both_resets();
      exercise(0);
    end else if (test == "core") begin
      phase = "register reset alone, core unknown";
      register_reset();
      #10.3;
      phase = "core reset alone";
      core_reset();
      exercise(5);
      core_reset_mid_traffic(5);
      exercise(6);
    end else if (test == "register") begin
      phase = "core reset alone, register domain unknown";
      core_reset();
      #10.3;
      phase = "register reset alone";
      register_reset();
      exercise(3);
      register_reset_mid_traffic(3);
      exercise(7);
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    finish();
  end

  // watchdog
  initial begin
    #60000;
    fail("watchdog at 60 us");
    finish();
  end

  task automatic finish();
    if (unknown_count == 0 && failure_count == 0 && core_checked > 0 && reg_checked > 0) begin
      $display("RESET_X PASS test=%s: no unknown control output from the third clock edge of each reset on, %0d clk and %0d reg_clk cycles",
               test, core_checked, reg_checked);
      $finish;
    end
    $display("RESET_X FAIL test=%s: %0d unknown samples, %0d other errors, %0d clk and %0d reg_clk cycles checked",
             test, unknown_count, failure_count, core_checked, reg_checked);
    $fatal(1);
  endtask

endmodule
