// Bank collision queue. Up to four entries a clock are written in slot order behind the entries kept,
// and what does not fit is dropped from the highest slot down. Entries move toward entry 0 on a pop,
// so the head is always entry 0 and the bank reads it straight from a register.

module ltm_collision_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  wr_count,
  input  logic [39:0] wr_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_entry,
  output logic [2:0]  accepted,
  output logic [2:0]  dropped
);

  localparam int FILL_BITS = $clog2(DEPTH + 1);

  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] kept;
  logic [FILL_BITS-1:0] space;
  logic [FILL_BITS-1:0] fill_next;
  logic [9:0]           entry [DEPTH];

  // Free space counts the entry popped in this cycle
  assign kept = fill - FILL_BITS'(pop);
  assign space = FILL_BITS'(DEPTH) - kept;
  assign accepted = FILL_BITS'(wr_count) > space ? space[2:0] : wr_count;
  assign dropped = wr_count - accepted;
  assign fill_next = kept + FILL_BITS'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      head_valid <= fill_next != '0;
    end
  end

  // Entries at or above the fill take the written slots, those beyond the accepted ones stay invalid
  for (genvar j = 0; j < DEPTH; j++) begin : slot
    logic [1:0]           offset;
    logic [9:0]           shifted;

    assign offset = 2'(j) - kept[1:0];

    if (j + 1 < DEPTH) begin : inner
      assign shifted = pop ? entry[j+1] : entry[j];
    end else begin : last
      assign shifted = entry[j];
    end

    always_ff @(posedge clk) begin
      if (FILL_BITS'(j) < kept) begin
        entry[j] <= shifted;
      end else begin
        entry[j] <= wr_entry[10*offset +: 10];
      end
    end
  end

  assign head_entry = entry[0];

endmodule
