// Event input: lane registers at the pins, then bucket, bank entry and sample flag per lane.

module ltm_event_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ev_valid,
  input  logic [27:0]  ev_queue,
  input  logic [11:0]  ev_class,
  input  logic [23:0]  ev_port,
  input  logic [95:0]  ev_sojourn,
  input  logic [47:0]  timestamp,
  input  logic         accept,
  input  logic         hist_en,
  input  logic         postcard_en,
  input  logic [191:0] threshold,

  output logic [3:0]   upd_valid,
  output logic [7:0]   upd_bank,
  output logic [39:0]  upd_entry,

  output logic [3:0]   smp_valid,
  output logic [27:0]  smp_queue,
  output logic [11:0]  smp_class,
  output logic [23:0]  smp_port,
  output logic [95:0]  smp_sojourn,
  output logic [19:0]  smp_bucket,
  output logic [47:0]  smp_timestamp
);

  // Half-octave bucket from 256 ns, bucket 0 below
  function automatic logic [4:0] bucket_of(input logic [23:0] sojourn);
    bucket_of = 5'd0;
    for (int m = 8; m < 24; m++) begin
      if (sojourn[m]) begin
        bucket_of = {4'(m - 8), sojourn[m-1]};
      end
    end
  endfunction

  logic [3:0]  lane_valid;
  logic [27:0] lane_queue;
  logic [11:0] lane_class;
  logic [23:0] lane_port;
  logic [95:0] lane_sojourn;
  logic [47:0] lane_timestamp;

  // Stage 1: lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_queue <= ev_queue;
    lane_class <= ev_class;
    lane_port <= ev_port;
    lane_sojourn <= ev_sojourn;
    lane_timestamp <= timestamp;
  end

  // Stage 2: bucket, bank entry, threshold compare
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [6:0]  queue;
    logic [2:0]  class_index;
    logic [23:0] sojourn;
    logic [4:0]  bucket;
    logic        above;

    assign queue = lane_queue[7*l +: 7];
    assign class_index = lane_class[3*l +: 3];
    assign sojourn = lane_sojourn[24*l +: 24];
    assign bucket = bucket_of(sojourn);
    assign above = sojourn > threshold[24*class_index +: 24];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[l] <= 1'b0;
        smp_valid[l] <= 1'b0;
      end else begin
        upd_valid[l] <= lane_valid[l] && accept && hist_en;
        smp_valid[l] <= lane_valid[l] && accept && postcard_en && above;
      end
    end

    always_ff @(posedge clk) begin
      upd_bank[2*l +: 2] <= queue[1:0];
      upd_entry[10*l +: 10] <= {queue[6:2], bucket};
      smp_bucket[5*l +: 5] <= bucket;
    end
  end

  always_ff @(posedge clk) begin
    smp_queue <= lane_queue;
    smp_class <= lane_class;
    smp_port <= lane_port;
    smp_sojourn <= lane_sojourn;
    smp_timestamp <= lane_timestamp;
  end

endmodule
