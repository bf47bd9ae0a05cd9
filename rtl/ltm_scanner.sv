// Background quantile walkers, one per bank. A walker reads each of its 32
// queues' eight words twice: the first pass sums the decayed counters into N,
// and the second adds 1000 * counter bucket by bucket and compares the sum with
// p * N for p = 500, 900, 990 and 999. The products p * N come from one
// shift-and-add unit shared by the walkers. The second pass takes one bucket a
// clock, so its reads are paced to one word every four cycles.

module ltm_scanner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_en,
  input  logic         decay_tick,
  output logic [3:0]   walk_req,
  output logic [31:0]  walk_word,
  input  logic [3:0]   walk_grant,
  input  logic [3:0]   walk_rvalid,
  input  logic [239:0] walk_rdata,
  output logic         qt_wr_valid,
  output logic [6:0]   qt_wr_queue,
  output logic [20:0]  qt_wr_data,
  input  logic         qt_wr_ready,
  output logic [2:0]   overdue,
  output logic         walk_done
);

  logic       gate_enable;
  logic       gated_clk;
  logic [3:0] result_valid;
  logic [3:0] result_taken;
  logic [3:0] pass_finished;
  logic [3:0] pass_flag;
  logic [3:0] done_once;
  logic [2:0] outstanding [4];
  logic [4:0] result_queue [4];
  logic [20:0] result_data [4];
  logic [1:0] write_select;

  logic [19:0] total [4];
  logic [3:0]  threshold_request;
  logic [3:0]  threshold_start;
  logic        threshold_active;
  logic [1:0]  threshold_owner;
  logic [1:0]  threshold_step;
  logic [19:0] threshold_source;
  logic [29:0] lead_term;
  logic [29:0] plus_term;
  logic [29:0] minus_term;
  logic [29:0] last_term;
  logic [29:0] product;
  logic        product_valid;
  logic [1:0]  product_owner;
  logic [1:0]  product_index;
  logic [29:0] product_value;

  // clock gate
  // In-flight reads and a waiting table write keep the clock running after
  // walk_en falls, so no returning word or write acknowledge is missed.
  always_comb begin
    gate_enable = ~rst_n | walk_en | decay_tick | (|result_valid);
    for (int bank = 0; bank < 4; bank++) begin
      gate_enable = gate_enable | (outstanding[bank] != 3'd0);
    end
  end

  ltm_clock_gate scanner_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_walker

    logic        granted;
    logic        returned;
    logic [59:0] read_data;

    logic [4:0]  issue_queue;
    logic        issue_pass;
    logic [2:0]  issue_word;
    logic        issue_allowed;
    logic        return_pass;
    logic [2:0]  return_word;
    logic        second_inflight;

    logic [16:0] word_sum;
    logic        word_sum_valid;
    logic        word_sum_first;
    logic        word_sum_last;
    logic        total_ready;

    logic        threshold_ready;
    logic        threshold_in_use;
    logic        total_nonzero;
    logic [29:0] threshold [4];

    logic [59:0] buffer;
    logic        buffer_valid;
    logic [2:0]  buffer_word;
    logic [1:0]  buffer_index;
    logic        consume;
    logic        buffer_last;
    logic [14:0] counter;

    logic [24:0] scaled;
    logic        scaled_valid;
    logic [4:0]  scaled_bucket;
    logic        scaled_first;
    logic        scaled_last;

    logic [29:0] cumulative;
    logic        cumulative_valid;
    logic [4:0]  cumulative_bucket;
    logic        cumulative_first;
    logic        cumulative_last;

    logic [3:0]  found;
    logic [4:0]  quantile [4];
    logic [3:0]  hit;
    logic [4:0]  final_quantile [4];

    assign read_data = walk_rdata[60*bank+59:60*bank];
    assign granted = walk_req[bank] & walk_grant[bank];
    assign returned = walk_rvalid[bank];

    // read issue
    // A second-pass word is read only when the buffer will have room three
    // edges later: the buffer is empty or draining with thresholds ready, and
    // no other second-pass word is on its way.
    always_comb begin
      if (issue_pass) begin
        issue_allowed = ~second_inflight & (~buffer_valid | threshold_ready);
      end else begin
        issue_allowed = ~total_ready;
      end
    end

    assign walk_req[bank] = walk_en & issue_allowed;
    assign walk_word[8*bank+7:8*bank] = {issue_queue, issue_word};

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        issue_queue <= 5'd0;
        issue_pass <= 1'b0;
        issue_word <= 3'd0;
      end else if (granted) begin
        issue_word <= issue_word + 3'd1;
        if (issue_word == 3'd7) begin
          issue_pass <= ~issue_pass;
          if (issue_pass) begin
            issue_queue <= issue_queue + 5'd1;
          end
        end
      end
    end

    // returned words, in issue order
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        return_pass <= 1'b0;
        return_word <= 3'd0;
        outstanding[bank] <= 3'd0;
        second_inflight <= 1'b0;
      end else begin
        outstanding[bank] <= outstanding[bank] + {2'd0, granted} - {2'd0, returned};
        if (returned) begin
          return_word <= return_word + 3'd1;
          if (return_word == 3'd7) begin
            return_pass <= ~return_pass;
          end
        end
        if (granted & issue_pass) begin
          second_inflight <= 1'b1;
        end else if (returned & return_pass) begin
          second_inflight <= 1'b0;
        end
      end
    end

    // first pass, word sum
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        word_sum_valid <= 1'b0;
      end else begin
        word_sum_valid <= returned & ~return_pass;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (returned & ~return_pass) begin
        word_sum <= {2'd0, read_data[14:0]} + {2'd0, read_data[29:15]}
                  + {2'd0, read_data[44:30]} + {2'd0, read_data[59:45]};
        word_sum_first <= return_word == 3'd0;
        word_sum_last <= return_word == 3'd7;
      end
    end

    // first pass, queue total N
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        total_ready <= 1'b0;
      end else if (word_sum_valid & word_sum_last) begin
        total_ready <= 1'b1;
      end else if (threshold_start[bank]) begin
        total_ready <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (word_sum_valid) begin
        total[bank] <= word_sum_first ? {3'd0, word_sum} : total[bank] + {3'd0, word_sum};
      end
    end

    // thresholds from the shared unit
    // The next queue asks for its thresholds only after the last compare of
    // this queue and after its entry has gone to the table.
    assign threshold_request[bank] = total_ready & ~threshold_in_use & ~result_valid[bank];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        threshold_ready <= 1'b0;
        threshold_in_use <= 1'b0;
      end else begin
        if (product_valid & (product_owner == 2'(bank)) & (product_index == 2'd3)) begin
          threshold_ready <= 1'b1;
          threshold_in_use <= 1'b1;
        end
        if (consume & buffer_last) begin
          threshold_ready <= 1'b0;
        end
        if (cumulative_valid & cumulative_last) begin
          threshold_in_use <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (threshold_start[bank]) begin
        total_nonzero <= total[bank] != 20'd0;
      end
      if (product_valid & (product_owner == 2'(bank))) begin
        threshold[product_index] <= product_value;
      end
    end

    // second pass, word buffer
    assign consume = buffer_valid & threshold_ready;
    assign buffer_last = (buffer_word == 3'd7) & (buffer_index == 2'd3);

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        buffer_valid <= 1'b0;
        buffer_index <= 2'd0;
      end else if (returned & return_pass) begin
        buffer_valid <= 1'b1;
        buffer_index <= 2'd0;
      end else if (consume) begin
        buffer_index <= buffer_index + 2'd1;
        if (buffer_index == 2'd3) begin
          buffer_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (returned & return_pass) begin
        buffer <= read_data;
        buffer_word <= return_word;
      end else if (consume) begin
        buffer <= {15'd0, buffer[59:15]};
      end
    end

    // second pass, 1000 * counter
    assign counter = buffer[14:0];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        scaled_valid <= 1'b0;
      end else begin
        scaled_valid <= consume;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (consume) begin
        scaled <= {counter, 10'd0} - {6'd0, counter, 4'd0} - {7'd0, counter, 3'd0};
        scaled_bucket <= {buffer_word, buffer_index};
        scaled_first <= {buffer_word, buffer_index} == 5'd0;
        scaled_last <= buffer_last;
      end
    end

    // second pass, cumulative sum
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        cumulative_valid <= 1'b0;
      end else begin
        cumulative_valid <= scaled_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (scaled_valid) begin
        cumulative <= scaled_first ? {5'd0, scaled} : cumulative + {5'd0, scaled};
        cumulative_bucket <= scaled_bucket;
        cumulative_first <= scaled_first;
        cumulative_last <= scaled_last;
      end
    end

    // second pass, compares
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        hit[p] = cumulative >= threshold[p];
        if (found[p] & ~cumulative_first) begin
          final_quantile[p] = quantile[p];
        end else if (hit[p]) begin
          final_quantile[p] = cumulative_bucket;
        end else begin
          final_quantile[p] = 5'd31;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (cumulative_valid) begin
        for (int p = 0; p < 4; p++) begin
          found[p] <= (found[p] & ~cumulative_first) | hit[p];
          quantile[p] <= final_quantile[p];
        end
      end
    end

    // queue entry
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        result_valid[bank] <= 1'b0;
        result_queue[bank] <= 5'd0;
      end else begin
        if (cumulative_valid & cumulative_last) begin
          result_valid[bank] <= 1'b1;
        end else if (result_taken[bank]) begin
          result_valid[bank] <= 1'b0;
        end
        if (result_taken[bank]) begin
          result_queue[bank] <= result_queue[bank] + 5'd1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (cumulative_valid & cumulative_last) begin
        result_data[bank] <= {total_nonzero, final_quantile[3], final_quantile[2],
                              final_quantile[1], final_quantile[0]};
      end
    end

    assign pass_finished[bank] = result_taken[bank] & (result_queue[bank] == 5'd31);

  end

  // shared threshold unit, lowest bank first
  // A walker asks once per queue and holds the unit four cycles, so a
  // request waits at most twelve.
  always_comb begin
    threshold_start = 4'd0;
    if (!threshold_active) begin
      for (int bank = 3; bank >= 0; bank--) begin
        if (threshold_request[bank]) begin
          threshold_start = 4'd1 << bank;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      threshold_active <= 1'b0;
      threshold_owner <= 2'd0;
      threshold_step <= 2'd0;
    end else if (threshold_start != 4'd0) begin
      threshold_active <= 1'b1;
      threshold_step <= 2'd0;
      for (int bank = 0; bank < 4; bank++) begin
        if (threshold_start[bank]) begin
          threshold_owner <= 2'(bank);
        end
      end
    end else if (threshold_active) begin
      threshold_step <= threshold_step + 2'd1;
      if (threshold_step == 2'd3) begin
        threshold_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (threshold_start[bank]) begin
        threshold_source <= total[bank];
      end
    end
  end

  // p * N, one product a cycle
  // 500 = 512 + 4 - 16, 900 = 1024 + 4 - 128, 990 = 1024 - 32 - 2,
  // 999 = 1024 + 8 - 32 - 1
  always_comb begin
    case (threshold_step)
      2'd0: begin
        lead_term = {1'b0, threshold_source, 9'd0};
        plus_term = {8'd0, threshold_source, 2'd0};
        minus_term = {6'd0, threshold_source, 4'd0};
        last_term = 30'd0;
      end
      2'd1: begin
        lead_term = {threshold_source, 10'd0};
        plus_term = {8'd0, threshold_source, 2'd0};
        minus_term = {3'd0, threshold_source, 7'd0};
        last_term = 30'd0;
      end
      2'd2: begin
        lead_term = {threshold_source, 10'd0};
        plus_term = 30'd0;
        minus_term = {5'd0, threshold_source, 5'd0};
        last_term = {9'd0, threshold_source, 1'd0};
      end
      default: begin
        lead_term = {threshold_source, 10'd0};
        plus_term = {7'd0, threshold_source, 3'd0};
        minus_term = {5'd0, threshold_source, 5'd0};
        last_term = {10'd0, threshold_source};
      end
    endcase
    product = lead_term + plus_term - minus_term - last_term;
  end

  // The product is registered before it reaches the walkers, whose
  // threshold registers are spread over the slice.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= threshold_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (threshold_active) begin
      product_owner <= threshold_owner;
      product_index <= threshold_step;
      product_value <= product;
    end
  end

  // table write, lowest bank first
  // Each walker makes at most one entry in about 40 cycles and waits for it
  // to be taken, so a fixed order starves none.
  always_comb begin
    write_select = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (result_valid[bank]) begin
        write_select = 2'(bank);
      end
    end
  end

  assign qt_wr_valid = |result_valid;
  assign qt_wr_queue = {result_queue[write_select], write_select};
  assign qt_wr_data = result_data[write_select];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      result_taken[bank] = qt_wr_ready & result_valid[bank] & (write_select == 2'(bank));
    end
  end

  // pass flags
  // A pass that ends in a tick cycle counts toward the next interval.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pass_flag <= 4'd0;
      done_once <= 4'd0;
    end else begin
      if (decay_tick) begin
        pass_flag <= pass_finished;
      end else begin
        pass_flag <= pass_flag | pass_finished;
      end
      done_once <= done_once | pass_finished;
    end
  end

  always_comb begin
    overdue = 3'd0;
    for (int bank = 0; bank < 4; bank++) begin
      overdue = overdue + {2'd0, decay_tick & ~pass_flag[bank]};
    end
  end

  assign walk_done = &done_once;

endmodule
