// Simulation model of the kit's single-port 128x64 SRAM

module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];
  integer    index;

  // read, unknown at any edge without a clean read
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

  // write, unknown control or address spoils what it may have hit
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in !== 1'bx) begin
        mem[addr_in] <= {64{1'bx}};
      end else begin
        for (index = 0; index < 128; index = index + 1)
          mem[index] <= {64{1'bx}};
      end
    end
  end

endmodule
