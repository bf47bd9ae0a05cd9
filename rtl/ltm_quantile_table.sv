// Per-queue quantile table: the single-port macro holds every entry and a
// flip-flop copy of each queue's p99 serves the postcard unit, so postcards
// never use the macro's port. The port is shared by the memory clear, register
// reads and walker writes, in that order of priority. A register read returns
// two edges after the edge that takes it.

module ltm_quantile_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_valid,
  input  logic [6:0]  init_addr,
  input  logic        wr_valid,
  input  logic [6:0]  wr_queue,
  input  logic [20:0] wr_data,
  output logic        wr_ready,
  input  logic        rd_req,
  input  logic [6:0]  rd_queue,
  output logic        rd_valid,
  output logic [20:0] rd_data,
  input  logic [6:0]  p99_queue,
  output logic [4:0]  p99
);

  logic        read_pending;
  logic        read_wanted;
  logic        read_issue;
  logic        read_inflight;
  logic        write_issue;
  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  // Entries use 21 of the macro's 64 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        gate_enable;
  logic        gated_clk;
  logic [4:0]  p99_copy [128];
  logic        copy_write;
  logic [6:0]  copy_queue;
  logic [4:0]  copy_value;

  // port arbitration
  assign read_wanted = rd_req | read_pending;
  assign read_issue = read_wanted & ~init_valid;
  assign wr_ready = wr_valid & ~init_valid & ~read_wanted;
  assign write_issue = wr_ready;

  assign macro_enable = init_valid | read_issue | write_issue;
  assign macro_write = init_valid | write_issue;

  always_comb begin
    if (init_valid) begin
      macro_address = init_addr;
    end else if (read_wanted) begin
      macro_address = rd_queue;
    end else begin
      macro_address = wr_queue;
    end
  end

  assign macro_write_data = init_valid ? 64'd0 : {43'd0, wr_data};

  ltm_sp_128x64 table_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // read control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_inflight <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= read_wanted & ~read_issue;
      read_inflight <= read_issue;
      rd_valid <= read_inflight;
    end
  end

  // read data and p99 copy
  assign gate_enable = ~rst_n | read_inflight | write_issue | copy_write;

  ltm_clock_gate table_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (read_inflight) begin
      rd_data <= macro_read_data[20:0];
    end
  end

  // The copy is written a cycle after the table, so its 128-way decode
  // starts from registers.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_write <= 1'b0;
    end else begin
      copy_write <= write_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_issue) begin
      copy_queue <= wr_queue;
      copy_value <= wr_data[14:10];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int queue = 0; queue < 128; queue++) begin
        p99_copy[queue] <= 5'd0;
      end
    end else if (copy_write) begin
      p99_copy[copy_queue] <= copy_value;
    end
  end

  assign p99 = p99_copy[p99_queue];

endmodule
