// Counter wrap of the slice register block, bound into ltm_slice_regs

module ltm_slice_counters_check #(
  parameter int Counters = 10
) (
  input logic                clk,
  input logic                rst_n,
  input logic                scan_en,
  input logic [31:0]         counter_value [Counters],
  input logic [3:0]          counter_increment [Counters],
  input logic [Counters-1:0] counter_clear
);

  logic                armed = 1'b0;
  logic                sampled = 1'b0;
  logic                reset_before;
  logic [Counters-1:0] clear_before;
  logic [31:0]         value_before [Counters];
  logic [3:0]          increment_before [Counters];

  // functional mode
  always_comb assume (!scan_en);

  // Checks start at the first rising edge after a falling one, where the clock gate holds a real enable.
  always_ff @(negedge clk) begin
    armed <= 1'b1;
  end

  // inputs and state at the last clk edge
  always_ff @(posedge clk) begin
    sampled <= armed;
    reset_before <= !rst_n;
    clear_before <= counter_clear;
    value_before <= counter_value;
    increment_before <= counter_increment;
  end

  // The clock gate may not lose a step, and the sum is taken modulo 2^32.
  for (genvar index = 0; index < Counters; index++) begin : g_counter
    always_comb begin
      if (sampled && !reset_before && !clear_before[index]) begin
        assert (counter_value[index] == value_before[index] + 32'(increment_before[index]));
        if (value_before[index] == 32'hFFFFFFFF && increment_before[index] != 4'd0) begin
          assert (counter_value[index] == 32'(increment_before[index]) - 32'd1);
        end
      end
      cover (sampled && !reset_before && !clear_before[index]
             && value_before[index] == 32'hFFFFFFFF && counter_value[index] == 32'd0);
    end
  end

endmodule

bind ltm_slice_regs ltm_slice_counters_check #(.Counters(Counters)) counters_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .scan_en           (scan_en),
  .counter_value     (counter_value),
  .counter_increment (counter_increment),
  .counter_clear     (counter_clear)
);
