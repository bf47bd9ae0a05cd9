// Postcard builder. Each clock one sample is picked round robin over the lanes
// and the others are counted as dropped. The picked sample's postcard is built
// with the queue's p99 from the quantile copy, and then takes its sequence
// number and drop count as it enters a four-entry FIFO whose head is the pc
// register; an empty FIFO is bypassed.

module ltm_postcard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic [3:0]   smp_valid,
  input  logic [27:0]  smp_queue,
  input  logic [11:0]  smp_class,
  input  logic [23:0]  smp_port,
  input  logic [95:0]  smp_sojourn,
  input  logic [19:0]  smp_bucket,
  input  logic [47:0]  smp_timestamp,
  output logic [6:0]   p99_queue,
  input  logic [4:0]   p99,
  output logic         pc_valid,
  output logic [127:0] pc_data,
  input  logic         pc_ready,
  output logic         postcard_sent,
  output logic [1:0]   pick_dropped,
  output logic         fifo_dropped
);

  logic         gate_enable;
  logic         gated_clk;

  logic [1:0]   pointer;
  logic [2:0]   rotated;
  logic [1:0]   offset;
  logic [1:0]   lane;
  logic         any_sample;
  logic [2:0]   sample_count;

  logic         pick_valid;
  logic [6:0]   pick_queue;
  logic [2:0]   pick_class;
  logic [5:0]   pick_port;
  logic [23:0]  pick_sojourn;
  logic [4:0]   pick_bucket;
  logic [47:0]  pick_timestamp;
  logic [1:0]   pick_drops;

  logic         built_valid;
  logic [100:0] built_fields;

  logic [127:0] store [3];
  logic [1:0]   store_read;
  logic [1:0]   store_write;
  logic [1:0]   store_count;
  logic         store_empty;
  logic         full;
  logic         push;
  logic         pop;
  logic         push_to_head;
  logic [127:0] entry;
  logic [127:0] head_after_pop;
  logic [127:0] head_if_kept;

  logic [15:0]  sequence_number;
  logic [10:0]  drop_count;
  logic [12:0]  drop_sum;

  // clock gate
  assign gate_enable = ~rst_n | (|smp_valid) | pick_valid | built_valid | pc_valid;

  ltm_clock_gate postcard_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // round-robin pick from the pointer
  assign rotated = 3'({smp_valid, smp_valid} >> pointer);
  assign any_sample = |smp_valid;

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign lane = pointer + offset;
  assign sample_count = {2'd0, smp_valid[0]} + {2'd0, smp_valid[1]}
                      + {2'd0, smp_valid[2]} + {2'd0, smp_valid[3]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      pick_valid <= 1'b0;
      pick_drops <= 2'd0;
    end else begin
      pick_valid <= any_sample;
      pick_drops <= any_sample ? 2'(sample_count - 3'd1) : 2'd0;
      if (any_sample) begin
        pointer <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (any_sample) begin
      pick_queue <= smp_queue[7*lane +: 7];
      pick_class <= smp_class[3*lane +: 3];
      pick_port <= smp_port[6*lane +: 6];
      pick_sojourn <= smp_sojourn[24*lane +: 24];
      pick_bucket <= smp_bucket[5*lane +: 5];
      pick_timestamp <= smp_timestamp;
    end
  end

  assign pick_dropped = pick_drops;

  // postcard fields with p99
  assign p99_queue = pick_queue;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      built_valid <= 1'b0;
    end else begin
      built_valid <= pick_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pick_valid) begin
      built_fields <= {slice_id, pick_queue, pick_class, pick_port, pick_sojourn,
                       pick_timestamp, p99, pick_bucket};
    end
  end

  // FIFO admission
  // The FIFO counts as full with four entries even when the head leaves in
  // the same cycle, so pc_ready only steers the head and the read side.
  assign store_empty = store_count == 2'd0;
  assign full = pc_valid & (store_count == 2'd3);
  assign push = built_valid & ~full;
  assign pop = pc_valid & pc_ready;
  assign push_to_head = ~pc_valid | (pop & store_empty);
  assign entry = {built_fields, sequence_number, drop_count};

  assign postcard_sent = push;
  assign fifo_dropped = built_valid & full;

  // sequence number and drop field
  assign drop_sum = {2'd0, drop_count} + {11'd0, pick_drops} + {12'd0, fifo_dropped};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sequence_number <= 16'd0;
      drop_count <= 11'd0;
    end else begin
      if (push) begin
        sequence_number <= sequence_number + 16'd1;
        drop_count <= {9'd0, pick_drops};
      end else if (drop_sum > 13'd2047) begin
        drop_count <= 11'd2047;
      end else begin
        drop_count <= drop_sum[10:0];
      end
    end
  end

  // head register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
    end else if (push & push_to_head) begin
      pc_valid <= 1'b1;
    end else if (pop) begin
      pc_valid <= ~store_empty;
    end
  end

  // Both next values are formed without pc_ready, which then drives only
  // the final select, because it arrives late from the station.
  assign head_after_pop = store_empty ? entry : store[store_read];
  assign head_if_kept = pc_valid ? pc_data : entry;

  always_ff @(posedge gated_clk) begin
    pc_data <= pop ? head_after_pop : head_if_kept;
  end

  // entries behind the head
  // Every push writes the slot at store_write, and the pointer moves only
  // when the postcard stays in the store.
  always_ff @(posedge gated_clk) begin
    if (push) begin
      store[store_write] <= entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      store_read <= 2'd0;
      store_write <= 2'd0;
      store_count <= 2'd0;
    end else begin
      if (push & ~push_to_head) begin
        store_write <= (store_write == 2'd2) ? 2'd0 : store_write + 2'd1;
      end
      if (pop & ~store_empty) begin
        store_read <= (store_read == 2'd2) ? 2'd0 : store_read + 2'd1;
      end
      store_count <= store_count + {1'b0, push & ~push_to_head} - {1'b0, pop & ~store_empty};
    end
  end

endmodule
