// Register port: a four-phase request and acknowledge on reg_clk, carried into the core clock
// through two-flop synchronizers both ways. The request's address and data are held in reg_clk
// registers and captured in the core once the synchronized request is seen, and the read data and
// error are held in the core until the synchronized acknowledge has been seen on reg_clk. The core
// side decodes the address and sends one access at a time to a slice over the register bus, to the
// top registers, or answers an unmapped address with an error itself.

module ltm_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        rb_valid,
  output logic [2:0]  rb_slice,
  output logic        rb_write,
  output logic [7:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_rvalid,
  input  logic [31:0] rb_rdata,
  input  logic        rb_rerror,

  output logic        top_valid,
  output logic        top_write,
  output logic [7:0]  top_offset,
  output logic [31:0] top_wdata,
  input  logic        top_rvalid,
  input  logic [31:0] top_rdata,
  input  logic        top_rerror
);

  logic        reg_reset_n;
  logic        reset_seen;
  logic        request_armed;
  logic        request;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;

  logic        handshake_reset_n;
  logic        request_seen;
  logic        armed;
  logic        active;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  logic [3:0]  ready_delay;
  logic        core_ready;
  logic        outstanding;
  logic        start;
  logic        issue;
  logic        cut;
  logic        answered;
  logic        finish;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        slice_hit;
  logic        top_hit;
  logic        unmapped;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;

  // reg_clk side: reset, request and held access
  ltm_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  // A request held high through a register domain reset is not taken; the port waits for
  // reg_req to fall first, so a write is never carried out twice. The arm flag restarts at the
  // first reset edge, so a request raised right after the reset, once reg_req has been low
  // during it, is taken at once.
  always_ff @(posedge reg_clk) begin
    reset_seen <= !reg_reset_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n && !reset_seen) begin
      request_armed <= !reg_req;
    end else if (!reg_req) begin
      request_armed <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && request_armed;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !request) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // reg_clk side: acknowledge and response
  ltm_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen && !reg_ack) begin
        reg_rdata <= core_rdata;
        reg_error <= core_error;
      end
    end
  end

  // core side: handshake, reset only by the register domain reset
  ltm_sync u_handshake_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (handshake_reset_n)
  );

  ltm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request is taken only after it has been seen low since the handshake reset, so a request
  // still shown high by the synchronizer after a register domain reset is not started twice.
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      core_ack <= 1'b0;
      core_rdata <= 32'd0;
      core_error <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (finish) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end

      if (finish) begin
        core_rdata <= cut ? 32'd0 : response_rdata;
        core_error <= cut || response_error;
      end
    end
  end

  // core side: reset release delay
  // Requests wait four cycles after the core reset ends. The spine delays the slice reset by
  // four cycles and the slice registers it once more, so the first request then reaches even
  // the nearest slice two cycles after its logic has left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 4'd0;
    end else begin
      ready_delay <= {ready_delay[2:0], 1'b1};
    end
  end

  assign core_ready = ready_delay[3];

  // core side: access
  // The outstanding flag is cleared only by the core reset or by the response, so an access left
  // behind by a register domain reset returns and is dropped before the next one starts.
  assign start = handshake_reset_n && request_seen && armed && core_ready && !outstanding;
  assign answered = active && outstanding && response_valid && rst_n;
  assign cut = active && !outstanding && core_ready;
  assign finish = answered || cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      issue <= 1'b0;
    end else begin
      if (start) begin
        outstanding <= 1'b1;
      end else if (response_valid) begin
        outstanding <= 1'b0;
      end
      issue <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // core side: address decode and issue
  assign slice_hit = access_addr[15:11] == 5'd0;
  assign top_hit = access_addr[15:8] == 8'h80;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      top_valid <= 1'b0;
      unmapped <= 1'b0;
    end else begin
      rb_valid <= issue && slice_hit;
      top_valid <= issue && top_hit;
      unmapped <= issue && !slice_hit && !top_hit;
    end
  end

  assign rb_slice = access_addr[10:8];
  assign rb_write = access_write;
  assign rb_addr = access_addr[7:0];
  assign rb_wdata = access_wdata;
  assign top_write = access_write;
  assign top_offset = access_addr[7:0];
  assign top_wdata = access_wdata;

  // core side: response
  // Only one access is outstanding, so the bus and top register responses are zero when idle
  // and can be merged with an OR.
  assign response_valid = rb_rvalid || top_rvalid || unmapped;
  assign response_rdata = rb_rdata | top_rdata;
  assign response_error = rb_rerror || top_rerror || unmapped;

endmodule
