// Self-checking testbench of one slice, played from the cases in tests/cases

module ltm_slice_tb;

  localparam int EVENT_RECORDS = 131072;
  localparam int REGISTER_RECORDS = 16384;
  localparam int CARD_RECORDS = 32768;
  localparam int ERROR_LIMIT = 10;
  localparam logic [19:0] LAST_EDGE = 20'hFFFFF;
  localparam logic [63:0] TIMESTAMP_STEP = 64'h9E3779B97F4A7C15;

  // Register stream operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_READ_MASK = 4'd4;
  localparam logic [3:0] OP_READ_RANGE = 4'd5;
  localparam logic [3:0] OP_READ_PAIR = 4'd6;
  localparam logic [3:0] OP_HIST_FLY = 4'd7;
  localparam logic [3:0] OP_ACC_ZERO = 4'd8;
  localparam logic [3:0] OP_ACC_EQUAL = 4'd9;
  localparam logic [3:0] OP_ACC_GE = 4'd10;
  localparam logic [3:0] OP_FIGURE = 4'd11;
  localparam logic [3:0] OP_BEFORE = 4'd12;

  localparam logic [7:0] HIST_ADDR = 8'h04;
  localparam logic [7:0] HIST_DATA0 = 8'h05;
  localparam logic [7:0] HIST_DATA1 = 8'h06;

  // Slice ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   slice_id = '0;
  logic [3:0]   ev_valid = '0;
  logic [27:0]  ev_queue = '0;
  logic [11:0]  ev_class = '0;
  logic [23:0]  ev_port = '0;
  logic [95:0]  ev_sojourn = '0;
  logic [47:0]  timestamp = '0;
  logic         decay_tick = 1'b0;
  logic         pc_valid;
  logic [127:0] pc_data;
  logic         pc_ready = 1'b1;
  logic         rb_valid = 1'b0;
  logic         rb_write = 1'b0;
  logic [7:0]   rb_addr = '0;
  logic [31:0]  rb_wdata = '0;
  logic         rb_rvalid;
  logic [31:0]  rb_rdata;
  logic         rb_rerror;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ltm_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .slice_id   (slice_id),
    .ev_valid   (ev_valid),
    .ev_queue   (ev_queue),
    .ev_class   (ev_class),
    .ev_port    (ev_port),
    .ev_sojourn (ev_sojourn),
    .timestamp  (timestamp),
    .decay_tick (decay_tick),
    .pc_valid   (pc_valid),
    .pc_data    (pc_data),
    .pc_ready   (pc_ready),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rvalid  (rb_rvalid),
    .rb_rdata   (rb_rdata),
    .rb_rerror  (rb_rerror),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  logic [207:0] events [EVENT_RECORDS];
  logic [127:0] operations [REGISTER_RECORDS];
  logic [127:0] cards [CARD_RECORDS];
  string test_name = "";
  real period_ns = 0.0;
  int unsigned read_window = 0;

  // Run state
  int unsigned edge_number = 0;
  int unsigned watchdog = 0;
  int errors = 0;
  bit started = 1'b0;
  bit finished = 1'b0;
  bit events_done = 1'b0;
  bit reset_previous = 1'b0;
  bit reset_before_previous = 1'b0;

  // Event stream
  int event_index = 0;
  int event_repeat = 0;
  int unsigned shadow [4096];
  int ring [32][4];
  int unsigned ring_edge [32];

  // Register stream
  typedef enum logic [1:0] {FETCH, PAUSE, BUSY, DONE} stream_state_t;
  stream_state_t stream_state = FETCH;
  int operation_index = 0;
  logic [127:0] operation = '0;
  int unsigned issue_edge = 0;
  int unsigned wait_edge = 0;
  int fly_step = 0;
  int unsigned fly_low [4];
  int unsigned fly_high [4];
  int unsigned fly_word = 0;
  longint unsigned accumulators [16];
  string figure_names [3] = '{"slice_updates_per_clock", "imbalance_updates_per_clock", "imbalance_drop_percent"};
  string mark_names [2] = '{"workload_start_ns", "workload_end_ns"};

  // Postcard checks
  int card_index = 0;
  int card_repeat = 0;
  int unsigned card_sequence = 0;
  int unsigned card_dropped = 0;
  int unsigned cards_seen = 0;
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;

  function automatic logic [47:0] timestamp_at(input int unsigned number);
    logic [63:0] product;
    product = 64'(number) * TIMESTAMP_STEP;
    return product[47:0];
  endfunction

  function automatic int bucket_of(input logic [23:0] sojourn);
    int top;
    top = -1;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (sojourn[bit_index]) begin
        top = bit_index;
      end
    end
    if (top < 8) begin
      return 0;
    end
    return 2 * (top - 8) + int'(sojourn[top-1]);
  endfunction

  function automatic int unsigned saturate(input int unsigned count);
    return (count > 32767) ? 32767 : count;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s: edge %0d: %s", test_name, edge_number, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (!events_done) begin
      fail("the register stream ended before the event stream");
    end
    while (cards[card_index][127:108] != LAST_EDGE) begin
      if (cards[card_index][91]) begin
        fail($sformatf("postcard of the sample at edge %0d never left the slice",
                       cards[card_index][127:108] + 20'(card_repeat)));
        break;
      end
      card_advance();
    end
    $display("%s: %0d edges, %0d postcards checked", test_name, edge_number, cards_seen);
    if (test_name == "reset") begin
      short_resets();
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Short resets across a walk
  // The slice reset is synchronous with no stated minimum, so a reset of one cycle must clear every walker
  // wherever it stands. Each trial puts the reset one cycle later into the walk that followed the previous
  // trial. A queue's pass takes about 45 cycles, so the trials meet every stage of it.

  localparam int SHORT_RESET_TRIALS = 64;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] EVENTS = 8'h10;
  localparam logic [7:0] QUANTILE = 8'h80;

  task automatic directed_edge();
    @(posedge clk);
    edge_number++;
    if (edge_number > watchdog) begin
      $display("BENCH FAIL %s: watchdog at edge %0d", test_name, edge_number);
      $finish;
    end
    if (pc_valid) begin
      fail("postcard without a sample after a short reset");
    end
    if (!rb_rvalid && (rb_rdata != '0 || rb_rerror)) begin
      fail("rb_rdata or rb_rerror set without rb_rvalid");
    end
  endtask

  task automatic directed_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    rb_valid <= 1'b1;
    rb_write <= write;
    rb_addr <= address;
    rb_wdata <= data;
    directed_edge();
    rb_valid <= 1'b0;
    waited = 0;
    while (!rb_rvalid && waited < 64) begin
      directed_edge();
      waited++;
    end
    if (!rb_rvalid || rb_rerror) begin
      fail($sformatf("register %0s of offset %02x after a short reset: no clean response", write ? "write" : "read",
                     address));
    end
    value = rb_rdata;
  endtask

  function automatic logic [23:0] sojourn_of(input int bucket);
    int top;
    if (bucket == 0) begin
      return 24'd100;
    end
    top = 8 + bucket / 2;
    return (24'd1 << top) | (24'(bucket % 2) << (top - 1));
  endfunction

  task automatic short_resets();
    logic [31:0] value;
    logic [31:0] expected;
    int bucket;
    int waited;
    watchdog = edge_number + 1200 * SHORT_RESET_TRIALS;
    pc_ready <= 1'b1;
    ev_valid <= '0;
    decay_tick <= 1'b0;
    rb_valid <= 1'b0;
    rst_n <= 1'b1;
    directed_edge();
    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
      rst_n <= 1'b0;
      directed_edge();
      rst_n <= 1'b1;
      directed_edge();

      // Walkers held back until the queues below have their events
      directed_access(1'b1, CTRL, 32'h3, value);
      waited = 0;
      do begin
        directed_access(1'b0, STATUS, '0, value);
        waited++;
      end while (value[0] && waited < 100);
      if (value[0]) begin
        fail("STATUS.init_busy stays set after a one-cycle reset");
      end

      // One event in each of queues 0 to 3, the first queue of each bank's walk
      for (int lane = 0; lane < 4; lane++) begin
        bucket = 5 + 7 * lane;
        ev_valid[lane] <= 1'b1;
        ev_queue[7*lane+:7] <= 7'(lane);
        ev_class[3*lane+:3] <= 3'(lane);
        ev_port[6*lane+:6] <= 6'(trial);
        ev_sojourn[24*lane+:24] <= sojourn_of(bucket);
      end
      directed_edge();
      ev_valid <= '0;
      repeat (20) directed_edge();
      directed_access(1'b1, CTRL, 32'h7, value);

      // Each bank's first two queues walked: the event's queue holds its bucket, the next queue nothing
      repeat (300) directed_edge();
      directed_access(1'b0, EVENTS, '0, value);
      if (value != 32'd4) begin
        fail($sformatf("short reset trial %0d: EVENTS %0d, expected 4", trial, value));
      end
      for (int queue = 0; queue < 8; queue++) begin
        bucket = 5 + 7 * queue;
        expected = (queue < 4) ? {11'd1, 5'(bucket), 5'(bucket), 5'(bucket), 5'(bucket)} : 32'd0;
        directed_access(1'b0, QUANTILE + 8'(queue), '0, value);
        if (value != expected) begin
          fail($sformatf("short reset trial %0d: QUANTILE[%0d] reads %06x, expected %06x", trial, queue, value,
                         expected));
        end
      end
      repeat (trial) directed_edge();
    end
  endtask

  // Loading

  function automatic bit has_end_events();
    for (int index = 0; index < EVENT_RECORDS; index++) begin
      if (events[index][207:188] == LAST_EDGE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_end_operations();
    for (int index = 0; index < REGISTER_RECORDS; index++) begin
      if (operations[index][127:124] == OP_END) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_end_cards();
    for (int index = 0; index < CARD_RECORDS; index++) begin
      if (cards[index][127:108] == LAST_EDGE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    for (int index = 0; index < EVENT_RECORDS; index++) begin
      events[index] = '0;
    end
    for (int index = 0; index < REGISTER_RECORDS; index++) begin
      operations[index] = '1;
    end
    for (int index = 0; index < CARD_RECORDS; index++) begin
      cards[index] = '0;
    end
    for (int index = 0; index < 4096; index++) begin
      shadow[index] = 0;
    end
    for (int slot = 0; slot < 32; slot++) begin
      ring_edge[slot] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        ring[slot][lane] = -1;
      end
    end
    for (int index = 0; index < 16; index++) begin
      accumulators[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL %s: no usable +period_ns= given", test_name);
      $finish;
    end
    $readmemh($sformatf("tests/cases/slice_%0s_events.hex", test_name), events);
    $readmemh($sformatf("tests/cases/slice_%0s_regs.hex", test_name), operations);
    $readmemh($sformatf("tests/cases/slice_%0s_cards.hex", test_name), cards);
    if (operations[0][127:124] != OP_CONFIG || !has_end_operations() || !has_end_events() || !has_end_cards()) begin
      $display("BENCH FAIL %s: the case files are missing or incomplete", test_name);
      $finish;
    end
    slice_id = operations[0][66:64];
    watchdog = operations[0][63:32];
    read_window = 32'(operations[0][27:0]);
    if (read_window == 0 || read_window > 32) begin
      $display("BENCH FAIL %s: the case files give no usable read window", test_name);
      $finish;
    end
    operation_index = 1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Event stream: inputs for the next edge, set just after this one

  task automatic drive_events(input int unsigned next_edge);
    logic [207:0] record;
    logic [7:0] control;
    logic [163:0] payload;
    int unsigned first;
    int unsigned repeats;
    int slot;
    int counter_index;

    ev_valid <= '0;
    decay_tick <= 1'b0;
    timestamp <= timestamp_at(next_edge);
    slot = int'(next_edge % 32);
    ring_edge[slot] = next_edge;
    for (int lane = 0; lane < 4; lane++) begin
      ring[slot][lane] = -1;
    end
    record = events[event_index];
    first = 32'(record[207:188]);
    if (first == 32'(LAST_EDGE)) begin
      events_done = 1'b1;
      return;
    end
    if (next_edge < first) begin
      return;
    end
    repeats = 32'(record[187:176]) + 1;
    if (next_edge != first + 32'(event_repeat)) begin
      fail($sformatf("event record %0d out of order", event_index));
    end
    control = record[175:168];
    payload = record[163:0];
    rst_n <= control[0];
    decay_tick <= control[1];
    pc_ready <= control[2];
    if (control[4]) begin
      $display("FIGURE %s %0.3f", mark_names[control[5]], $realtime + period_ns);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ev_valid[lane] <= payload[41*lane+40];
      ev_queue[7*lane+:7] <= payload[41*lane+33+:7];
      ev_class[3*lane+:3] <= payload[41*lane+30+:3];
      ev_port[6*lane+:6] <= payload[41*lane+24+:6];
      ev_sojourn[24*lane+:24] <= payload[41*lane+:24];
      if (record[164+lane]) begin
        counter_index = 32 * int'(payload[41*lane+33+:7]) + bucket_of(payload[41*lane+:24]);
        shadow[counter_index] = shadow[counter_index] + 1;
        ring[slot][lane] = counter_index;
      end
    end
    event_repeat++;
    if (event_repeat == int'(repeats)) begin
      event_index++;
      event_repeat = 0;
    end
  endtask

  // Register stream

  task automatic issue(input logic write, input logic [7:0] address, input logic [31:0] data, input int unsigned next_edge);
    rb_valid <= 1'b1;
    rb_write <= write;
    rb_addr <= address;
    rb_wdata <= data;
    issue_edge = next_edge;
    stream_state = BUSY;
  endtask

  task automatic fly_bounds_low(input int unsigned next_edge);
    int unsigned base;
    base = 4 * fly_word;
    for (int counter = 0; counter < 4; counter++) begin
      fly_low[counter] = shadow[base + counter];
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (ring_edge[slot] + read_window > next_edge && ring_edge[slot] <= next_edge) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (ring[slot][lane] >= int'(base) && ring[slot][lane] < int'(base) + 4) begin
            fly_low[ring[slot][lane] - int'(base)]--;
          end
        end
      end
    end
  endtask

  task automatic run_operation(input int unsigned next_edge);
    logic [3:0] code;
    real value;
    operation = operations[operation_index];
    code = operation[127:124];
    case (code)
      OP_END: begin
        stream_state = DONE;
        finish_run();
      end
      OP_WAIT: begin
        wait_edge = operation[95:64];
        if (next_edge < wait_edge) begin
          stream_state = PAUSE;
          return;
        end
        if (next_edge > wait_edge && operation[0]) begin
          fail($sformatf("register operation %0d starts at edge %0d, after its edge %0d", operation_index,
                         next_edge, wait_edge));
        end
        operation_index++;
      end
      OP_WRITE: issue(1'b1, operation[123:116], operation[95:64], next_edge);
      OP_READ_MASK, OP_READ_RANGE, OP_READ_PAIR: issue(1'b0, operation[123:116], '0, next_edge);
      OP_HIST_FLY: begin
        fly_word = 32'(operation[73:64]);
        fly_bounds_low(next_edge);
        fly_step = 0;
        issue(1'b1, HIST_ADDR, operation[95:64], next_edge);
      end
      OP_ACC_ZERO: begin
        for (int index = 0; index < 16; index++) begin
          accumulators[index] = 0;
        end
        operation_index++;
      end
      OP_ACC_EQUAL: begin
        if (accumulators[operation[99:96]] + accumulators[operation[31:28]] != 64'(operation[95:64])) begin
          fail($sformatf("accumulators %0d and %0d add up to %0d, expected %0d", operation[99:96], operation[31:28],
                         accumulators[operation[99:96]] + accumulators[operation[31:28]], operation[95:64]));
        end
        operation_index++;
      end
      OP_ACC_GE: begin
        if (accumulators[operation[99:96]] < accumulators[operation[31:28]]) begin
          fail($sformatf("accumulator %0d holds %0d, below accumulator %0d at %0d", operation[99:96],
                         accumulators[operation[99:96]], operation[31:28], accumulators[operation[31:28]]));
        end
        operation_index++;
      end
      OP_FIGURE: begin
        value = real'(accumulators[operation[99:96]]) * real'(operation[63:32]) / real'(operation[95:64]);
        $display("FIGURE %s %0.4f", figure_names[operation[123:116]], value);
        operation_index++;
      end
      OP_BEFORE: begin
        if (next_edge > operation[95:64]) begin
          fail($sformatf("register operations reached edge %0d, after their traffic ended at edge %0d", next_edge,
                         operation[95:64]));
        end
        operation_index++;
      end
      default: begin
        fail($sformatf("register operation %0d has an unknown code %0d", operation_index, code));
        operation_index++;
      end
    endcase
  endtask

  task automatic check_pair(input string what, input logic [31:0] data, input logic [31:0] first,
                            input logic [31:0] second);
    if (32'(data[14:0]) < 32'(first[15:0]) || 32'(data[14:0]) > 32'(first[31:16])
        || 32'(data[30:16]) < 32'(second[15:0]) || 32'(data[30:16]) > 32'(second[31:16])) begin
      fail($sformatf("%s reads %0d and %0d, expected %0d..%0d and %0d..%0d", what, data[14:0], data[30:16],
                     first[15:0], first[31:16], second[15:0], second[31:16]));
    end
  endtask

  task automatic respond(input int unsigned next_edge);
    logic [3:0] code;
    logic [7:0] address;
    int unsigned latency;
    int unsigned limit;
    bit expect_error;
    logic [31:0] first;
    logic [31:0] second;
    longint unsigned amount;
    code = operation[127:124];
    address = operation[123:116];
    latency = (next_edge - 2) - issue_edge;
    limit = 32'(operation[111:100]);
    if (code == OP_HIST_FLY && fly_step > 0) begin
      limit = 16;
    end
    if (latency > limit) begin
      fail($sformatf("register %0s of offset %02x took %0d cycles, limit %0d", rb_write ? "write" : "read",
                     rb_addr, latency, limit));
    end
    if (code != OP_HIST_FLY && latency < 32'(operation[11:0])) begin
      fail($sformatf("register %0s of offset %02x took %0d cycles, at least %0d expected", rb_write ? "write" : "read",
                     rb_addr, latency, operation[11:0]));
    end
    expect_error = operation[112] && code != OP_HIST_FLY;
    if (rb_rerror != expect_error) begin
      fail($sformatf("operation %0d at offset %02x: rb_rerror %0b, expected %0b", operation_index, address, rb_rerror,
                     expect_error));
    end
    stream_state = FETCH;
    case (code)
      OP_READ_MASK: begin
        if (!expect_error && (rb_rdata & operation[63:32]) != (operation[95:64] & operation[63:32])) begin
          fail($sformatf("offset %02x reads %08x, expected %08x under mask %08x", address, rb_rdata,
                         operation[95:64], operation[63:32]));
        end
      end
      OP_READ_RANGE: begin
        if (rb_rdata < operation[95:64] || rb_rdata > operation[63:32]) begin
          fail($sformatf("offset %02x reads %0d, expected %0d..%0d", address, rb_rdata, operation[95:64],
                         operation[63:32]));
        end
      end
      OP_READ_PAIR: check_pair($sformatf("offset %02x", address), rb_rdata, operation[95:64], operation[63:32]);
      OP_HIST_FLY: begin
        if (fly_step == 0) begin
          for (int counter = 0; counter < 4; counter++) begin
            fly_high[counter] = saturate(shadow[4 * fly_word + counter]);
            fly_low[counter] = saturate(fly_low[counter]);
          end
        end else begin
          first = {1'b0, 15'(fly_high[2 * fly_step - 2]), 1'b0, 15'(fly_low[2 * fly_step - 2])};
          second = {1'b0, 15'(fly_high[2 * fly_step - 1]), 1'b0, 15'(fly_low[2 * fly_step - 1])};
          check_pair($sformatf("in-flight read of queue %0d word %0d, HIST_DATA%0d", fly_word >> 3, fly_word & 7,
                               fly_step - 1), rb_rdata, first, second);
        end
        fly_step++;
        if (fly_step < 3) begin
          issue(1'b0, (fly_step == 1) ? HIST_DATA0 : HIST_DATA1, '0, next_edge);
          return;
        end
      end
      default: begin
      end
    endcase
    // Accumulator 15 stands for none and stays zero
    if (operation[113]) begin
      amount = (code == OP_READ_PAIR) ? 64'(rb_rdata[14:0]) + 64'(rb_rdata[30:16]) : 64'(rb_rdata);
      if (operation[99:96] != 4'hF) begin
        accumulators[operation[99:96]] += amount;
      end
      if (operation[31:28] != 4'hF) begin
        accumulators[operation[31:28]] += amount;
      end
    end
    operation_index++;
  endtask

  // Postcards

  task automatic card_advance();
    card_repeat++;
    if (card_repeat > int'(cards[card_index][107:94])) begin
      card_index++;
      card_repeat = 0;
    end
  endtask

  function automatic bit card_matches(input logic [127:0] card, input int unsigned sample_edge);
    return pc_data[127:125] == slice_id && pc_data[124:118] == card[76:70] && pc_data[117:115] == card[69:67]
           && pc_data[114:109] == card[63:58] && pc_data[108:85] == card[57:34]
           && pc_data[84:37] == timestamp_at(sample_edge) && pc_data[31:27] == card[81:77];
  endfunction

  task automatic check_postcard(input int unsigned this_edge);
    logic [127:0] card;
    int unsigned sample_edge;
    int unsigned dropped;
    forever begin
      card = cards[card_index];
      if (card[127:108] == LAST_EDGE) begin
        fail($sformatf("postcard %032x not expected", pc_data));
        return;
      end
      sample_edge = 32'(card[127:108]) + 32'(card_repeat);
      if (card[91]) begin
        if (card_matches(card, sample_edge)) begin
          break;
        end
        fail($sformatf("postcard %032x (queue %0d sojourn %0d) where the sample of edge %0d was expected", pc_data,
                       pc_data[124:118], pc_data[108:85], sample_edge));
        return;
      end
      card_dropped += 32'(card[89:88]) + 1;
      card_advance();
    end
    card_dropped += 32'(card[89:88]);
    dropped = (card_dropped > 2047) ? 2047 : card_dropped;
    if (32'(pc_data[26:11]) != card_sequence || 32'(pc_data[10:0]) != dropped) begin
      fail($sformatf("postcard of edge %0d: sequence %0d drops %0d, expected %0d and %0d", sample_edge,
                     pc_data[26:11], pc_data[10:0], card_sequence, dropped));
    end
    if (card[87] && pc_data[36:32] != card[86:82]) begin
      fail($sformatf("postcard of edge %0d (queue %0d): p99 %0d, expected %0d", sample_edge, card[76:70],
                     pc_data[36:32], card[86:82]));
    end
    if (this_edge - sample_edge != 32'(card[33:0])) begin
      fail($sformatf("postcard of edge %0d taken at edge %0d, expected at %0d", sample_edge, this_edge,
                     sample_edge + 32'(card[33:0])));
    end
    card_dropped = 0;
    card_sequence = (card_sequence + 1) % 65536;
    cards_seen++;
    card_advance();
  endtask

  task automatic postcard_reset(input int unsigned this_edge);
    while (cards[card_index][127:108] != LAST_EDGE
           && 32'(cards[card_index][127:108]) + 32'(card_repeat) < this_edge) begin
      card_advance();
    end
    card_sequence = 0;
    card_dropped = 0;
  endtask

  task automatic check_outputs();
    // The slice registers rst_n at its pin, so its logic is in reset from the second edge on
    if (reset_previous && reset_before_previous && pc_valid) begin
      fail("pc_valid high while the slice is in reset");
    end
    if (held_valid && rst_n && (!pc_valid || pc_data != held_data)) begin
      fail("a postcard changed or left before pc_ready took it");
    end
    if (pc_valid && pc_ready) begin
      check_postcard(edge_number);
    end
    held_valid = pc_valid && !pc_ready;
    held_data = pc_data;
    if (!rb_rvalid && (rb_rdata != '0 || rb_rerror)) begin
      fail("rb_rdata or rb_rerror set without rb_rvalid");
    end
  endtask

  // One clock edge. The first edge only samples the reset that the inputs start with; the outputs are judged once reset has acted.
  always @(posedge clk) begin
    if (!started) begin
      started = 1'b1;
      drive_events(1);
    end else if (!finished) begin
      edge_number++;
      if (edge_number > watchdog) begin
        $display("BENCH FAIL %s: watchdog at edge %0d", test_name, edge_number);
        $finish;
      end

      // Outputs in the cycle that this edge ends
      if (edge_number > 2) begin
        check_outputs();
      end
      if (!rst_n) begin
        postcard_reset(edge_number);
        held_valid = 1'b0;
      end
      reset_before_previous = reset_previous;
      reset_previous = !rst_n;

      // Inputs for the next edge
      drive_events(edge_number + 1);
      rb_valid <= 1'b0;
      if (rb_rvalid && edge_number > 2) begin
        if (stream_state != BUSY) begin
          fail("rb_rvalid without a request");
        end else begin
          respond(edge_number + 1);
        end
      end
      if (stream_state == BUSY && edge_number > issue_edge + 32'(operation[111:100]) + 64) begin
        fail($sformatf("no response to register operation %0d at offset %02x", operation_index, rb_addr));
        stream_state = FETCH;
        operation_index++;
      end
      if (stream_state == PAUSE && edge_number + 1 >= wait_edge) begin
        stream_state = FETCH;
        operation_index++;
      end
      while (stream_state == FETCH) begin
        run_operation(edge_number + 1);
      end
    end
  end

endmodule
