// Export packer. Postcards from the last station are gathered into a four-lane pack register,
// filling from lane 0, which also serves as the hop buffer behind the registered ready. The pack
// register moves to the export register whenever that register is free, so a beat carries one
// postcard while exp_tready is high and up to four only while the export is stalled.

module ltm_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         export_enable,

  input  logic         pc_valid,
  input  logic [127:0] pc_data,
  output logic         pc_ready,

  output logic         exp_tvalid,
  output logic [511:0] exp_tdata,
  output logic [63:0]  exp_tkeep,
  output logic         exp_tlast,
  input  logic         exp_tready,

  output logic         beat_sent,
  output logic [2:0]   beat_postcards,
  output logic         export_stall
);

  logic         arrive;
  logic [127:0] lane [4];
  logic [2:0]   packed_count;
  logic [2:0]   packed_next;
  logic [1:0]   slot;
  logic         free;
  logic         move;
  logic [3:0]   keep;

  // pack register
  // The ready is registered, so it is raised only while the pack register will have a free lane
  // whether or not the export takes a beat in the next cycle.
  assign arrive = pc_valid && pc_ready;
  assign free = !exp_tvalid || exp_tready;
  assign move = free && packed_count != 3'd0 && export_enable;
  assign slot = move ? 2'd0 : packed_count[1:0];
  assign packed_next = (move ? 3'd0 : packed_count) + 3'(arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_count <= 3'd0;
      pc_ready <= 1'b0;
    end else begin
      packed_count <= packed_next;
      pc_ready <= packed_next != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (arrive && slot == 2'(k)) begin
        lane[k] <= pc_data;
      end
    end
  end

  // export register
  // A presented beat stays unchanged until taken, even when export_enable is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_tvalid <= 1'b0;
    end else if (free) begin
      exp_tvalid <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 4'd0;
    end else if (move) begin
      for (int k = 0; k < 4; k++) begin
        keep[k] <= packed_count > 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      for (int k = 0; k < 4; k++) begin
        exp_tdata[128 * k +: 128] <= (packed_count > 3'(k)) ? lane[k] : 128'd0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      exp_tkeep[16 * k +: 16] = {16{keep[k]}};
    end
  end

  assign exp_tlast = 1'b1;

  // export counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      export_stall <= 1'b0;
    end else begin
      beat_sent <= exp_tvalid && exp_tready;
      export_stall <= exp_tvalid && !exp_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_postcards <= 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3]);
  end

endmodule
