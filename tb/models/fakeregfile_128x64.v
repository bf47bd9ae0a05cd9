// Simulation model of the kit's 1R1W 128x64 register file

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    index;

  // read, unknown at an edge without a read and when a write of the same address meets it
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
      rdata_out <= {64{1'bx}};
    else if (wen_in !== 1'b0 && (waddr_in == raddr_in || ^waddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else
      rdata_out <= mem[raddr_in];
  end

  // write through the mask, unknown control or address spoils what it may have hit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in !== 1'bx) begin
        mem[waddr_in] <= {64{1'bx}};
      end else begin
        for (index = 0; index < 128; index = index + 1)
          mem[index] <= {64{1'bx}};
      end
    end
  end

endmodule
