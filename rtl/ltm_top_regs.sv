// Top registers: identifier, decay interval, export and arbiter settings, export counters

module ltm_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_offset,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic [31:0] decay_interval,
  output logic        export_enable,
  output logic [7:0]  arb_mask,

  input  logic        beat_sent,
  input  logic [2:0]  beat_postcards,
  input  logic        export_stall
);

  localparam logic [31:0] TOP_ID = 32'h4C54_4D01;

  localparam logic [7:0] OFFSET_TOP_ID = 8'h00;
  localparam logic [7:0] OFFSET_DECAY_INTERVAL = 8'h01;
  localparam logic [7:0] OFFSET_EXPORT_CTRL = 8'h02;
  localparam logic [7:0] OFFSET_ARB_MASK = 8'h03;
  localparam logic [7:0] OFFSET_EXPORT_POSTCARDS = 8'h04;
  localparam logic [7:0] OFFSET_EXPORT_BEATS = 8'h05;
  localparam logic [7:0] OFFSET_EXPORT_STALLS = 8'h06;

  logic [31:0] interval;
  logic [31:0] postcards;
  logic [31:0] beats;
  logic [31:0] stalls;
  logic [31:0] read_data;
  logic        refused;
  logic        write;

  // read mux and access check
  always_comb begin
    read_data = 32'd0;
    refused = 1'b0;
    case (req_offset)
      OFFSET_TOP_ID: begin
        read_data = TOP_ID;
        refused = req_write;
      end
      OFFSET_DECAY_INTERVAL: read_data = interval;
      OFFSET_EXPORT_CTRL: read_data = {31'd0, export_enable};
      OFFSET_ARB_MASK: read_data = {24'd0, arb_mask};
      OFFSET_EXPORT_POSTCARDS: read_data = postcards;
      OFFSET_EXPORT_BEATS: read_data = beats;
      OFFSET_EXPORT_STALLS: read_data = stalls;
      default: refused = 1'b1;
    endcase
  end

  assign write = req_valid && req_write && !refused;

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
      rsp_rdata <= (req_valid && !req_write && !refused) ? read_data : 32'd0;
      rsp_error <= req_valid && refused;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 32'd0;
      export_enable <= 1'b1;
      arb_mask <= 8'hFF;
    end else if (write) begin
      if (req_offset == OFFSET_DECAY_INTERVAL) begin
        interval <= req_wdata;
      end
      if (req_offset == OFFSET_EXPORT_CTRL) begin
        export_enable <= req_wdata[0];
      end
      if (req_offset == OFFSET_ARB_MASK) begin
        arb_mask <= req_wdata[7:0];
      end
    end
  end

  // effective decay interval
  // Intervals of 1 to 8191 act as 8192, the minimum, so the walkers can refresh every word
  // several times between ticks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_interval <= 32'd0;
    end else if (interval == 32'd0) begin
      decay_interval <= 32'd0;
    end else if (interval[31:13] == 19'd0) begin
      decay_interval <= 32'd8192;
    end else begin
      decay_interval <= interval;
    end
  end

  // export counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      postcards <= 32'd0;
    end else if (write && req_offset == OFFSET_EXPORT_POSTCARDS) begin
      postcards <= 32'd0;
    end else if (beat_sent) begin
      postcards <= postcards + 32'(beat_postcards);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= 32'd0;
    end else if (write && req_offset == OFFSET_EXPORT_BEATS) begin
      beats <= 32'd0;
    end else if (beat_sent) begin
      beats <= beats + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls <= 32'd0;
    end else if (write && req_offset == OFFSET_EXPORT_STALLS) begin
      stalls <= 32'd0;
    end else if (export_stall) begin
      stalls <= stalls + 32'd1;
    end
  end

endmodule
