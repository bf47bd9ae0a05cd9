// Spine station of one slice column. It merges the postcard chain from the west with the
// column's south and north slices into one registered output toward the east, with a skid
// entry per input behind a registered ready, so a lone postcard gains one cycle per hop.
// Inputs take turns: the chain gets as many grants in a row as it reports waiting slices behind
// it, and each own slice one, so every busy slice gets an equal share. The station also registers
// the register bus westward and its responses eastward, and passes timestamp, decay tick, reset
// and arbiter mask one register per hop, with COLUMN extra registers on the local tap.

module ltm_station #(
  parameter int COLUMN = 0
) (
  input  logic         clk,

  input  logic         east_rst_n,
  input  logic [47:0]  east_timestamp,
  input  logic         east_decay_tick,
  input  logic [7:0]   east_arb_mask,
  output logic         west_rst_n,
  output logic [47:0]  west_timestamp,
  output logic         west_decay_tick,
  output logic [7:0]   west_arb_mask,
  output logic         slice_rst_n,
  output logic [47:0]  slice_timestamp,
  output logic         slice_decay_tick,

  input  logic         east_rb_valid,
  input  logic [2:0]   east_rb_slice,
  input  logic         east_rb_write,
  input  logic [7:0]   east_rb_addr,
  input  logic [31:0]  east_rb_wdata,
  output logic         west_rb_valid,
  output logic [2:0]   west_rb_slice,
  output logic         west_rb_write,
  output logic [7:0]   west_rb_addr,
  output logic [31:0]  west_rb_wdata,
  output logic         south_rb_valid,
  output logic         north_rb_valid,

  input  logic         west_rb_rvalid,
  input  logic [31:0]  west_rb_rdata,
  input  logic         west_rb_rerror,
  input  logic         south_rb_rvalid,
  input  logic [31:0]  south_rb_rdata,
  input  logic         south_rb_rerror,
  input  logic         north_rb_rvalid,
  input  logic [31:0]  north_rb_rdata,
  input  logic         north_rb_rerror,
  output logic         east_rb_rvalid,
  output logic [31:0]  east_rb_rdata,
  output logic         east_rb_rerror,

  input  logic         west_pc_valid,
  input  logic [127:0] west_pc_data,
  input  logic [3:0]   west_pc_count,
  output logic         west_pc_ready,
  input  logic         south_pc_valid,
  input  logic [127:0] south_pc_data,
  output logic         south_pc_ready,
  input  logic         north_pc_valid,
  input  logic [127:0] north_pc_data,
  output logic         north_pc_ready,
  output logic         east_pc_valid,
  output logic [127:0] east_pc_data,
  output logic [3:0]   east_pc_count,
  input  logic         east_pc_ready
);

  localparam int WEST = 0;
  localparam int SOUTH = 1;
  localparam int NORTH = 2;
  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN + 4);

  logic         rst_n;
  logic [49:0]  local_tap;

  logic [2:0]   in_valid;
  logic [127:0] in_data [3];
  logic [2:0]   in_ready;
  logic [2:0]   in_enable;
  logic [2:0]   held;
  logic [2:0]   held_next;
  logic [127:0] skid [3];
  logic [2:0]   arrive;
  logic [2:0]   available;
  logic [127:0] head [3];
  logic         out_free;
  logic [2:0]   grant;
  logic [127:0] selected;
  logic [1:0]   turn;
  logic [3:0]   west_grants;
  logic         west_turn_over;
  logic         south_waiting;
  logic         north_waiting;

  // spine: time, tick, reset and mask
  always_ff @(posedge clk) begin
    west_rst_n <= east_rst_n;
    west_timestamp <= east_timestamp;
    west_decay_tick <= east_decay_tick;
    west_arb_mask <= east_arb_mask;
  end

  assign rst_n = west_rst_n;

  // local tap delay
  // Station c adds c registers, so all eight slices see the head's timestamp, tick and reset
  // four cycles late.
  if (COLUMN == 0) begin : g_tap_direct
    assign local_tap = {west_rst_n, west_decay_tick, west_timestamp};
  end else begin : g_tap_delayed
    logic [49:0] delay [COLUMN];

    always_ff @(posedge clk) begin
      delay[0] <= {west_rst_n, west_decay_tick, west_timestamp};
      for (int i = 1; i < COLUMN; i++) begin
        delay[i] <= delay[i - 1];
      end
    end

    assign local_tap = delay[COLUMN - 1];
  end

  assign slice_rst_n = local_tap[49];
  assign slice_decay_tick = local_tap[48];
  assign slice_timestamp = local_tap[47:0];

  // register bus requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_rb_valid <= 1'b0;
      south_rb_valid <= 1'b0;
      north_rb_valid <= 1'b0;
    end else begin
      west_rb_valid <= east_rb_valid;
      south_rb_valid <= east_rb_valid && east_rb_slice == SOUTH_SLICE;
      north_rb_valid <= east_rb_valid && east_rb_slice == NORTH_SLICE;
    end
  end

  always_ff @(posedge clk) begin
    west_rb_slice <= east_rb_slice;
    west_rb_write <= east_rb_write;
    west_rb_addr <= east_rb_addr;
    west_rb_wdata <= east_rb_wdata;
  end

  // register bus responses
  // At most one response is active and the others are zero, so they merge with an OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_rb_rvalid <= 1'b0;
      east_rb_rdata <= 32'd0;
      east_rb_rerror <= 1'b0;
    end else begin
      east_rb_rvalid <= west_rb_rvalid || south_rb_rvalid || north_rb_rvalid;
      east_rb_rdata <= west_rb_rdata | south_rb_rdata | north_rb_rdata;
      east_rb_rerror <= west_rb_rerror || south_rb_rerror || north_rb_rerror;
    end
  end

  // postcard inputs
  assign in_valid = {north_pc_valid, south_pc_valid, west_pc_valid};
  assign in_data[WEST] = west_pc_data;
  assign in_data[SOUTH] = south_pc_data;
  assign in_data[NORTH] = north_pc_data;
  assign in_enable = {west_arb_mask[COLUMN + 4], west_arb_mask[COLUMN], 1'b1};
  assign west_pc_ready = in_ready[WEST];
  assign south_pc_ready = in_ready[SOUTH];
  assign north_pc_ready = in_ready[NORTH];

  // A postcard that arrives at an empty skid entry and wins the turn goes straight to the output.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arrive[i] = in_valid[i] && in_ready[i];
      available[i] = held[i] || arrive[i];
      head[i] = held[i] ? skid[i] : in_data[i];
    end
  end

  // weighted turn
  assign out_free = !east_pc_valid || east_pc_ready;
  assign west_turn_over = west_grants + 4'd1 >= west_pc_count;

  always_comb begin
    grant = 3'b000;
    if (out_free) begin
      case (turn)
        2'(SOUTH): begin
          if (available[SOUTH]) begin
            grant[SOUTH] = 1'b1;
          end else if (available[NORTH]) begin
            grant[NORTH] = 1'b1;
          end else if (available[WEST]) begin
            grant[WEST] = 1'b1;
          end
        end
        2'(NORTH): begin
          if (available[NORTH]) begin
            grant[NORTH] = 1'b1;
          end else if (available[WEST]) begin
            grant[WEST] = 1'b1;
          end else if (available[SOUTH]) begin
            grant[SOUTH] = 1'b1;
          end
        end
        default: begin
          if (available[WEST]) begin
            grant[WEST] = 1'b1;
          end else if (available[SOUTH]) begin
            grant[SOUTH] = 1'b1;
          end else if (available[NORTH]) begin
            grant[NORTH] = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'(WEST);
      west_grants <= 4'd0;
    end else if (grant[WEST]) begin
      if (west_turn_over) begin
        turn <= 2'(SOUTH);
        west_grants <= 4'd0;
      end else begin
        turn <= 2'(WEST);
        west_grants <= west_grants + 4'd1;
      end
    end else if (grant[SOUTH]) begin
      turn <= 2'(NORTH);
      west_grants <= 4'd0;
    end else if (grant[NORTH]) begin
      turn <= 2'(WEST);
      west_grants <= 4'd0;
    end
  end

  // skid entries
  // Each hop holds two postcards: the sender's output register and the receiver's skid entry.
  // The ready is registered and raised only while the skid entry is free, and an input sends
  // at most one postcard a clock, so one skid entry keeps every input at full rate.
  assign held_next = (held | arrive) & ~grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'b000;
      in_ready <= 3'b000;
    end else begin
      held <= held_next;
      in_ready <= ~held_next & in_enable;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_skid
    if (COLUMN == 0 && i == WEST) begin : g_none
      // Station 0 has no chain from the west, so it keeps no entry for it.
      assign skid[i] = 128'd0;
    end else begin : g_entry
      logic [127:0] entry;

      always_ff @(posedge clk) begin
        if (arrive[i] && !grant[i]) begin
          entry <= in_data[i];
        end
      end

      assign skid[i] = entry;
    end
  end

  // output register
  always_comb begin
    selected = 128'd0;
    for (int i = 0; i < 3; i++) begin
      selected = selected | ({128{grant[i]}} & head[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_pc_valid <= 1'b0;
    end else if (out_free) begin
      east_pc_valid <= grant != 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != 3'b000) begin
      east_pc_data <= selected;
    end
  end

  // waiting slices behind the east output
  assign south_waiting = held[SOUTH] || (south_pc_valid && in_enable[SOUTH]);
  assign north_waiting = held[NORTH] || (north_pc_valid && in_enable[NORTH]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_pc_count <= 4'd0;
    end else begin
      east_pc_count <= west_pc_count + 4'(south_waiting) + 4'(north_waiting);
    end
  end

endmodule
