// Timestamp input register and decay tick generator

module ltm_time_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] timestamp_in,
  input  logic [31:0] decay_interval,
  output logic [47:0] timestamp,
  output logic        decay_tick
);

  logic        stopped;
  logic [31:0] last_count;
  logic [31:0] count;
  logic        due;

  // interval setting
  always_ff @(posedge clk) begin
    stopped <= decay_interval == 32'd0;
    last_count <= decay_interval - 32'd1;
  end

  // tick counter
  // The compare is >= so that a shorter interval written mid-count takes effect at once.
  assign due = count >= last_count;

  always_ff @(posedge clk) begin
    if (!rst_n || stopped || due) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_tick <= 1'b0;
    end else begin
      decay_tick <= due && !stopped;
    end
  end

  always_ff @(posedge clk) begin
    timestamp <= timestamp_in;
  end

endmodule
